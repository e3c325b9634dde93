# Antenna rounds on a routed change, shared by the antenna and fix stages
# Each round repairs the nets that check_antennas lists and routes again.
# repair_antennas crashed in setDiodeLoc on a changed database, so with
# ANTENNA_BY_HAND set each violating pin gets a diode of its own at the pin.

proc diodes {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::env(ANTENNA_DIODE)} {
      incr count
    }
  }
  return $count
}

# The place beside a pin, outside its cell: the pin's centre, moved past the
# nearest edge of the cell. A diode at a macro's corner, as earlier rounds put
# it, reached the pin only over the long wire itself, and two nets at a state
# macro's port B kept ratios of 433 and 201.5 after three rounds (run 17).
proc diode_place {gate iterm} {
  set cell [$gate getBBox]
  set found [$iterm getAvgXY]
  if {[lindex $found 0]} {
    set x [lindex $found 1]
    set y [lindex $found 2]
  } else {
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  }
  set master [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
  set width [$master getWidth]
  set height [$master getHeight]
  set gaps [list \
    [expr {$x - [$cell xMin]}] left \
    [expr {[$cell xMax] - $x}] right \
    [expr {$y - [$cell yMin]}] bottom \
    [expr {[$cell yMax] - $y}] top]
  set side [lindex [lsort -stride 2 -index 0 -integer $gaps] 1]
  switch -- $side {
    left {return [list [expr {[$cell xMin] - $width}] $y]}
    right {return [list [$cell xMax] $y]}
    bottom {return [list $x [expr {[$cell yMin] - $height}]]}
    top {return [list $x [$cell yMax]]}
  }
}

# Diodes placed beside the violating pins, for where repair_antennas fails
proc diodes_by_hand {report round} {
  set block [ord::get_db_block]
  set violations {}
  set net ""
  set pin ""
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match "*(VIOLATED)*" $line] && $pin ne ""} {
      dict set violations "$net $pin" 1
    }
  }
  close $handle

  global_route -start_incremental
  set master [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
  set count 0
  set diodes {}
  foreach key [dict keys $violations] {
    lassign $key net_name pin_name
    set slash [string last / $pin_name]
    set gate_name [string range $pin_name 0 [expr {$slash - 1}]]
    set term_name [string range $pin_name [expr {$slash + 1}] end]
    set gate [$block findInst $gate_name]
    if {$gate eq "NULL"} {
      set gate [$block findInst [string map {[ \\[ ] \\]} $gate_name]]
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {[ \\[ ] \\]} $net_name]]
    }
    if {$gate eq "NULL" || $net eq "NULL"} {
      error "cannot find $pin_name on $net_name"
    }
    set iterm [$gate findITerm $term_name]
    if {$iterm eq "NULL"} {
      error "cannot find pin $term_name of $gate_name"
    }
    incr count
    # Names run on from the diodes of earlier changes in the same database
    while {[$block findInst eco_diode_$::diode_serial] ne "NULL"} {
      incr ::diode_serial
    }
    set diode [odb::dbInst_create $block $master eco_diode_$::diode_serial]
    [$diode findITerm A] connect $net
    $diode setLocation {*}[diode_place $gate $iterm]
    $diode setPlacementStatus PLACED
    lappend diodes $diode
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }

  # Legalise the diodes only
  set held {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $diodes $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  global_connect
  global_route -end_incremental
  puts "round $round: $count diodes placed by hand"
}

# Rounds of repair and routing until no antenna is left or the rounds run
# out; returns the violating nets that are left
set diode_serial 1
proc antenna_rounds {report route_options} {
  set round 0
  set remaining [check_antennas -report_file $report]
  while {$remaining && $round < $::env(ANTENNA_ROUNDS)} {
    incr round
    if {[info exists ::env(ANTENNA_BY_HAND)] && $::env(ANTENNA_BY_HAND)} {
      diodes_by_hand $report $round
    } else {
      repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
    }
    detailed_route {*}$route_options
    set remaining [check_antennas -report_file $report]
  }
  set ::antenna_round_count $round
  return $remaining
}
