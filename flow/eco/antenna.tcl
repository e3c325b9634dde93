# Diodes, fill and supplies on the routed change
source flow/common.tcl
set back $::env(BACK)
set reports $back/reports
read_libraries
read_db $back/10_detail.odb
source $::env(PLATFORM_DIR)/setRC.tcl
routing_layers
set_global_routing_layer_adjustment Metal2 $::env(GROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GROUTE_ADJUST_METAL3)

set diode $::env(ANTENNA_DIODE)
proc diodes {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::env(ANTENNA_DIODE)} {
      incr count
    }
  }
  return $count
}
set before [diodes]

set route_options [list -output_drc $reports/eco_drc.rpt -or_seed $::env(ROUTE_SEED) \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1]
# Diodes placed beside the violating gates, for where repair_antennas fails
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
    set gate_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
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
    incr count
    # Names run on from the diodes of earlier changes in the same database
    while {[$block findInst eco_diode_$::diode_serial] ne "NULL"} {
      incr ::diode_serial
    }
    set diode [odb::dbInst_create $block $master eco_diode_$::diode_serial]
    [$diode findITerm A] connect $net
    set box [$gate getBBox]
    $diode setLocation [$box xMax] [$box yMin]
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

set diode_serial 1
set round 0
set remaining [check_antennas -report_file $reports/antenna_eco.rpt]
while {$remaining && $round < $::env(ANTENNA_ROUNDS)} {
  incr round
  # repair_antennas crashed in setDiodeLoc on a changed database, so the
  # fallback places the diodes itself.
  if {[info exists ::env(ANTENNA_BY_HAND)] && $::env(ANTENNA_BY_HAND)} {
    diodes_by_hand $reports/antenna_eco.rpt $round
  } else {
    repair_antennas $diode -ratio_margin $::env(ANTENNA_MARGIN)
  }
  detailed_route {*}$route_options
  set remaining [check_antennas -report_file $reports/antenna_eco.rpt]
}
set added [expr {[diodes] - $before}]

# Router markers of the last detailed route, this session's or the edit's
set violations 0
set handle [open $reports/eco_drc.rpt]
while {[gets $handle line] >= 0} {
  if {[string match "violation type*" $line]} {
    incr violations
  }
}
close $handle
puts "antenna rounds $round, diodes added $added, antenna violations left $remaining, router violations $violations"
set handle [open $reports/eco_antenna.txt w]
puts $handle "rounds $round\ndiodes_added $added\nantenna_violations $remaining\nrouter_violations $violations"
close $handle
if {$violations > 0} {
  error "$violations router violations are left"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} {
  error "nets are left unrouted"
}
write_db $back/10_route.odb
