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

source flow/eco/diodes.tcl
set before [diodes]

set route_options [list -output_drc $reports/eco_drc.rpt -or_seed $::env(ROUTE_SEED) \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1]
set remaining [antenna_rounds $reports/antenna_eco.rpt $route_options]
set round $::antenna_round_count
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
