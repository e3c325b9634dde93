# Fill and detailed route, with diodes for what the router leaves
source flow/common.tcl
set back $::env(BACK)
set reports $back/reports

read_libraries
read_db $back/10_groute.odb
source $::env(PLATFORM_DIR)/setRC.tcl
routing_layers

# Fill before detailed routing
# Only plain fill cells: the kit's decap cells break rule M1.b next to some cells.
filler_placement $::env(FILL_CELLS)
check_placement

# Detailed route
set route_options [list -output_drc $reports/route_drc.rpt -output_maze $back/maze.log \
  -or_seed $::env(ROUTE_SEED) -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1 -drc_report_iter_step 10]
detailed_route {*}$route_options
write_db $back/10_route.odb

# Diodes for what the router left, with fill taken out to make room
set round 0
while {[check_antennas -report_file $reports/antenna_route.rpt] && $round < $::env(ANTENNA_ROUNDS)} {
  remove_fillers
  repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
  filler_placement $::env(FILL_CELLS)
  detailed_route {*}$route_options
  incr round
}

if {![design_is_routed]} {
  error "nets are left unrouted"
}
report_design_area
write_db $back/10_route.odb
