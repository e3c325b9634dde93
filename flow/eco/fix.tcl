# Repair of a routed change, on its extracted parasitics, after its antennas
# The change's own repair works on placement parasitics, before routing and
# diodes. Here the lists of flow/eco/fix_select.tcl are edited much as the
# base's fix edits them: a delay cell at each hold miss, and at each endpoint
# under the hold margin that has the setup slack for it or already misses
# setup; a buffer at each SRAM input near its slew limit; and in front of each
# listed net a buffer beside its driver that takes every load, since a cell of
# the base keeps its size.
# Only the new cells are placed, every other cell is held, and the nets at new
# cells are routed again, with diodes and fill.
source flow/common.tcl
fconfigure stdout -buffering line
set back $::env(BACK)
set reports $back/reports
# New cells are named after the change, as its other cells are
set prefix $::env(ECO_LEVEL)
read_libraries
read_db $back/10_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
routing_layers
set_global_routing_layer_adjustment Metal2 $::env(GROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GROUTE_ADJUST_METAL3)
set block [ord::get_db_block]
source flow/eco/diodes.tcl

# Lists from the corner sessions; the slow corner's net list must be there
set hold {}
set setup {}
set slew {}
set nets {}
set sizes {}
if {![file exists $reports/fix_nets_slow.txt]} {
  error "no $reports/fix_nets_slow.txt from the slow corner"
}
foreach file [glob $reports/fix_*_*.txt] {
  set source [open $file]
  foreach line [split [read $source] "\n"] {
    if {[string trim $line] eq ""} continue
    lassign $line kind name value
    switch -- $kind {
      hold {
        if {![dict exists $hold $name] || $value < [dict get $hold $name]} {
          dict set hold $name $value
        }
      }
      setup {dict set setup $name $value}
      slew {dict set slew $name $value}
      net {dict set nets $name $value}
      size {dict set sizes $name $value}
      default {error "$file: unknown line: $line"}
    }
  }
  close $source
}

# Cells and places before the edits
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc pin_location {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

set diodes_before [diodes]
remove_fillers
global_route -start_incremental

# Sizes of the change's own cells, from the slow corner's setup repair
# Each sized cell is placed again below, with the new cells.
set sized {}
dict for {name master} $sizes {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name to size"
  }
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "no master $master for $name"
  }
  $inst swapMaster $cell
  dict set sized $name 1
}
puts "size: [dict size $sized] cells of the change sized up"

# Hold
set index 0
set left 0
dict for {name slack} $hold {
  if {![dict exists $setup $name]} {
    error "no slow-corner setup slack for $name"
  }
  set margin [dict get $setup $name]
  # A miss takes its delay cell whatever the setup slack at the pin, since a
  # slower clock meets setup and nothing meets hold, and so does an endpoint
  # under the margin whose setup the revision already misses; one that meets
  # setup takes a cell where the setup slack allows it. On run 18 a state
  # macro's B_DIN[18] missed hold by 39 ps at the fast corner with -0.89 ns of
  # setup slack at the slow, and five more port B pins had 1 to 35 ps.
  if {$slack >= 0 && $margin >= 0 && $margin < $::env(FIX_HOLD_SETUP_MARGIN)} {
    puts [format "hold: %s keeps %.3f ns, setup slack %.3f ns" $name $slack $margin]
    incr left
    continue
  }
  set pin [get_pins $name]
  insert_buffer -buffer_cell $::env(FIX_HOLD_CELL) -load_pins [list $pin] -location [pin_location $pin] \
    -buffer_name ${prefix}_fix_hold_$index -net_name ${prefix}_fix_hold_net_$index
  puts [format "hold: %s %.3f ns, setup slack %.3f ns, %s_fix_hold_%d" $name $slack $margin $prefix $index]
  incr index
}
puts "hold: $index delay cells, $left endpoints left"

# SRAM input slew
set count 0
dict for {name value} $slew {
  set pin [get_pins $name]
  insert_buffer -buffer_cell $::env(FIX_SLEW_BUFFER) -load_pins [list $pin] -location [pin_location $pin] \
    -buffer_name ${prefix}_fix_slew_$count -net_name ${prefix}_fix_slew_net_$count
  puts [format "slew: %s %.3f ns, %s_fix_slew_%d" $name $value $prefix $count]
  incr count
}
puts "slew: $count buffers at SRAM inputs"

# The free place for a cell of this master nearest a point, within reach
# (all in database units); fill is out, so only cells and hard blockages
# take room. The legaliser alone put the buffer of the net below 227 um from
# its driver, at its loads, where the driver's rows had no gap near it.
proc free_spot {x y master reach} {
  set block [ord::get_db_block]
  set width [$master getWidth]
  set taken {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box xMax] < $x - $reach || [$box xMin] > $x + $reach ||
        [$box yMax] < $y - $reach || [$box yMin] > $y + $reach} continue
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [$box yMin]
    set height [expr {[$box yMax] - $row_y}]
    set dy [expr {abs($row_y + $height / 2 - $y)}]
    if {$dy > $reach} continue
    set site [[$row getSite] getWidth]
    set low [expr {max([$box xMin], $x - $reach)}]
    set high [expr {min([$box xMax], $x + $reach)}]
    set spans {}
    foreach cell $taken {
      lassign $cell x0 y0 x1 y1
      if {$y0 < $row_y + $height && $y1 > $row_y && $x1 > $low && $x0 < $high} {
        lappend spans [list $x0 $x1]
      }
    }
    lappend spans [list $high $high]
    set edge [expr {[$box xMin] + (($low - [$box xMin] + $site - 1) / $site) * $site}]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span left right
      if {$left - $edge >= $width} {
        # the site-aligned place in this gap nearest the point
        set want [expr {$x - $width / 2}]
        set place [expr {[$box xMin] + (($want - [$box xMin]) / $site) * $site}]
        set place [expr {min(max($place, $edge), $edge + (($left - $edge - $width) / $site) * $site)}]
        set cost [expr {abs($place + $width / 2 - $x) + $dy}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $place $row_y [$row getOrient]]
        }
      }
      if {$right > $edge} {
        set edge [expr {[$box xMin] + (($right - [$box xMin] + $site - 1) / $site) * $site}]
      }
    }
  }
  return $best
}

# Nets over the slew limit: a buffer beside the driver takes every load
set buffered 0
set nets_left 0
dict for {name value} $nets {
  set net [get_nets $name]
  if {$net eq ""} {
    error "no net $name"
  }
  set drivers [get_pins -of_objects $net -filter "direction==output"]
  if {[llength $drivers] != 1} {
    error "net $name has [llength $drivers] driving pins"
  }
  set loads [get_pins -of_objects $net -filter "direction==input"]
  set dbu [$block getDbUnitsPerMicron]
  lassign [pin_location $drivers] x y
  set master [[ord::get_db] findMaster $::env(ECO_FIX_NET_BUFFER)]
  set spot [free_spot [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $master \
    [expr {round($::env(ECO_FIX_REACH) * $dbu)}]]
  if {$spot eq ""} {
    # A driver in a full channel between macros has no place near it, and a
    # buffer further away would leave it the same wire to drive
    puts [format "net: %s %.3f ns left: no free place within %s um of %s" $name $value \
      $::env(ECO_FIX_REACH) [get_full_name $drivers]]
    incr nets_left
    continue
  }
  lassign $spot cost spot_x spot_y orient
  set buffer [insert_buffer -buffer_cell $::env(ECO_FIX_NET_BUFFER) -load_pins $loads \
    -location [list [expr {double($spot_x) / $dbu}] [expr {double($spot_y) / $dbu}]] \
    -buffer_name ${prefix}_fix_net_$buffered -net_name ${prefix}_fix_net_net_$buffered]
  set inst [sta::sta_to_db_inst $buffer]
  $inst setOrient $orient
  $inst setLocation $spot_x $spot_y
  $inst setPlacementStatus PLACED
  puts [format "net: %s %.3f ns at %d loads, driven by %s, %s %.1f um from it" $name $value [llength $loads] \
    [get_full_name $drivers] [$inst getName] [expr {double($cost) / $dbu}]]
  incr buffered
}
puts "net: $buffered buffers at drivers, $nets_left nets left"
set added [expr {$index + $count + $buffered}]

if {$added > 0 || [dict size $sized] > 0} {
  # Legal places for the new and the sized cells only
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && ![dict exists $sized [$inst getName]] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
}

# New wires for every net at a new or moved cell
set changed {}
set moved 0
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  # a sized cell is one that the change added, not a move
  if {[dict exists $before $name] && ![dict exists $sized $name]} {
    incr moved
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "$added cells added, $moved moved, [dict size $changed] nets rerouted"
global_route -end_incremental -congestion_report_file $reports/congestion_fix.rpt

set violations 0
set round 0
set route_options [list -output_drc $reports/eco_fix_drc.rpt -or_seed $::env(ROUTE_SEED) \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1]
set routed 0
if {$added > 0 || [dict size $sized] > 0} {
  detailed_route {*}$route_options
  set routed 1
  set remaining [antenna_rounds $reports/antenna_fix.rpt $route_options]
  set round $::antenna_round_count
} else {
  set remaining [check_antennas -report_file $reports/antenna_fix.rpt]
}

# Diodes by hand where repair_antennas left a net
# On run 32 the antenna stage left one net of the first change after three
# rounds of repair_antennas (Metal2 ratio 240.8 against 200), which sign-off
# then failed, since this stage checked antennas only after adding cells.
if {$remaining} {
  set ::env(ANTENNA_BY_HAND) 1
  set remaining [antenna_rounds $reports/antenna_fix.rpt $route_options]
  incr round $::antenna_round_count
  set routed 1
}
if {$routed} {
  set handle [open $reports/eco_fix_drc.rpt]
  while {[gets $handle line] >= 0} {
    if {[string match "violation type*" $line]} {
      incr violations
    }
  }
  close $handle
}
set diodes_added [expr {[diodes] - $diodes_before}]
puts "fix: $added cells and $diodes_added diodes added, $moved moved, antenna rounds $round, \
  antenna violations left $remaining, router violations $violations"
set handle [open $reports/eco_fix.txt w]
puts $handle "cells_added $added\ncells_moved $moved\ncells_sized [dict size $sized]\ndiodes_added $diodes_added\nantenna_violations $remaining\nrouter_violations $violations\nhold_left $left\nslew_nets_left $nets_left"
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
write_db $back/10_fix.odb
