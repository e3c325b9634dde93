# Global route and antenna diodes
source flow/common.tcl
set back $::env(BACK)
set reports $back/reports
file mkdir $reports

# Slow and fast corners
define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
read_liberty -corner fast $::env(FAST_LIB)
foreach lib $::env(MACRO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $back/9_cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_dont_use $::env(REPAIR_DONT_USE_CELLS)
repair_limits
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tracks on the cell grid
# The platform's own tracks miss the cells' pin grid, which slows the router
# threefold, so the floorplan makes 0.48 um across and 0.42 um up.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set x_pitch [expr {[lindex [$grid getGridPatternX 0] 2] / double($dbu)}]
  set y_pitch [expr {[lindex [$grid getGridPatternY 0] 2] / double($dbu)}]
  if {abs($x_pitch - 0.48) > 1e-6 || abs($y_pitch - 0.42) > 1e-6} {
    error "$layer tracks are $x_pitch by $y_pitch um, not 0.48 by 0.42"
  }
}

# Global route on Metal2 to Metal5 with the floorplan's headroom
routing_layers

# Horizontal room at the channels' mouths
# Metal3 and Metal5 are the only horizontal signal layers. With half of
# Metal3 held back, the router met the demand at the mouths of the second
# data pairs' channels with detours of up to 2.4 mm, which cost 4.7 ns of
# setup. A quarter held back on Metal3 and half on Metal2 route without them.
set_global_routing_layer_adjustment Metal2 $::env(GROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GROUTE_ADJUST_METAL3)
pin_access
# Overflow is reported and left to the detailed router rather than stopping
# here, so that every run reaches a GDS and a DRC count.
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose
write_guides $back/route.guide

# Usage of the SRAM channels and the spine
# Macros stand in two columns. A channel is the gap between two macros of a
# column, and the spine is the core between the columns.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set regions {}
set west_edge [$core xMin]
set east_edge [$core xMax]
foreach side {west east} {
  set column {}
  foreach box $macros {
    set center [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
    if {($side eq "west") == ($center < $middle)} {
      lappend column $box
    }
  }
  set column [lsort -integer -index 1 $column]
  set left [tcl::mathfunc::min {*}[lmap box $column {lindex $box 0}]]
  set right [tcl::mathfunc::max {*}[lmap box $column {lindex $box 2}]]
  if {$side eq "west"} {
    set west_edge $right
  } else {
    set east_edge $left
  }
  for {set i 1} {$i < [llength $column]} {incr i} {
    set bottom [lindex $column [expr {$i - 1}] 3]
    set top [lindex $column $i 1]
    if {$top > $bottom} {
      lappend regions [list "$side channel $i" $left $bottom $right $top]
    }
  }
}
lappend regions [list spine $west_edge [$core yMin] $east_edge [$core yMax]]

# Share of each region's tracks that the guides take, by layer
# A guide box stands for one track along its layer's direction.
set layers {}
foreach name {Metal2 Metal3 Metal4 Metal5} {
  set layer [[ord::get_db_tech] findLayer $name]
  dict set layers $name [list [expr {[$layer getDirection] eq "HORIZONTAL"}] [$layer getPitch]]
}
set used {}
set guides [open $back/route.guide]
while {[gets $guides line] >= 0} {
  if {[llength $line] != 5 || ![dict exists $layers [lindex $line 4]]} continue
  lassign $line x0 y0 x1 y1 name
  set horizontal [lindex [dict get $layers $name] 0]
  foreach region $regions {
    lassign $region region_name left bottom right top
    set width [expr {min($x1, $right) - max($x0, $left)}]
    set height [expr {min($y1, $top) - max($y0, $bottom)}]
    if {$width > 0 && $height > 0} {
      dict incr used "$region_name $name" [expr {$horizontal ? $width : $height}]
    }
  }
}
close $guides
set report [open $reports/channels.rpt w]
puts $report [format "%-16s %9s %9s   %s" region "width um" "height um" "share of the tracks in the guides"]
foreach region $regions {
  lassign $region region_name left bottom right top
  set line [format "%-16s %9.1f %9.1f  " $region_name [expr {($right - $left) / double($dbu)}] \
    [expr {($top - $bottom) / double($dbu)}]]
  dict for {name entry} $layers {
    lassign $entry horizontal pitch
    set tracks [expr {($horizontal ? $top - $bottom : $right - $left) / double($pitch)}]
    set capacity [expr {$tracks * ($horizontal ? $right - $left : $top - $bottom)}]
    set length [expr {[dict exists $used "$region_name $name"] ? [dict get $used "$region_name $name"] : 0}]
    append line [format " %s %5.1f%%" $name [expr {100.0 * $length / $capacity}]]
  }
  puts $report $line
}
close $report

# Timing on global-route parasitics
estimate_parasitics -global_routing
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "%s: worst setup slack %.3f ns, worst hold slack %.3f ns" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
report_tns -digits 3

# Repair on global-route parasitics
# Wires that leave the channels' mouths take detours that placement did not
# see, so slew, setup and hold are repaired again here. Each repair is
# legalised and its nets routed again incrementally.
repair_design -slew_margin $::env(GROUTE_SLEW_MARGIN) -cap_margin $::env(GROUTE_CAP_MARGIN)
global_route -start_incremental
detailed_placement -max_displacement $::env(PLACE_MAX_DISPLACEMENT)
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement -max_displacement $::env(PLACE_MAX_DISPLACEMENT)
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt
check_placement -verbose

estimate_parasitics -global_routing
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "%s after repair: worst setup slack %.3f ns, worst hold slack %.3f ns" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -scenes slow > $reports/groute_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -scenes fast > $reports/groute_hold.rpt
write_guides $back/route.guide

# Antenna diodes wait for detailed routing
# Repair here reroutes the nets that it touches with the maze router, which
# ran past 35 minutes on a single round with seven overflowed cells left.
if {$::env(ANTENNA_GLOBAL_ROUNDS) > 0} {
  repair_antennas $::env(ANTENNA_DIODE) -iterations $::env(ANTENNA_GLOBAL_ROUNDS) -ratio_margin $::env(ANTENNA_MARGIN)
  check_placement -verbose
}
check_antennas -report_file $reports/antenna_global.rpt

write_db $back/10_groute.odb
