# Timing repair on the routed database, on extracted parasitics
source flow/common.tcl
set back $::env(BACK)
set reports $back/reports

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
read_db $back/10_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
routing_layers
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_dont_use $::env(REPAIR_DONT_USE_CELLS)
repair_limits
set block [ord::get_db_block]

# Parasitics from the routed wires, extracted in a session of their own
proc read_parasitics {prefix} {
  foreach corner {slow fast} {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}

proc report_corners {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%s %s: worst setup slack %.3f ns, worst hold slack %.3f ns" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  report_tns -digits 3
}

read_parasitics $back/eco_before
report_corners before

# Cells and places before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Repair with the routes kept as they are
remove_fillers
global_route -start_incremental
repair_design -slew_margin $::env(GROUTE_SLEW_MARGIN) -cap_margin $::env(GROUTE_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
set_case_analysis 0 [get_ports scan_en]
detailed_placement -max_displacement $::env(PLACE_MAX_DISPLACEMENT)
check_placement -verbose

# Wires of every net at a new, resized or moved cell go
set changed {}
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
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
puts "rerouting [dict size $changed] nets"
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

# Detailed route of the changed nets, then diodes and fill
set route_options [list -output_drc $reports/eco_drc.rpt -or_seed $::env(ROUTE_SEED) \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1]
detailed_route {*}$route_options
set round 0
while {[check_antennas -report_file $reports/antenna_eco.rpt] && $round < $::env(ANTENNA_ROUNDS)} {
  repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_route {*}$route_options
  incr round
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} {
  error "nets are left unrouted"
}
write_db $back/10_eco.odb
