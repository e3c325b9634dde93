# Diodes, fill and supplies on the routed change
source flow/common.tcl
set back $::env(BACK)
set reports $back/reports
read_libraries
read_db $back/10_detail.odb
source $::env(PLATFORM_DIR)/setRC.tcl
routing_layers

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
set round 0
while {[check_antennas -report_file $reports/antenna_eco.rpt] && $round < $::env(ANTENNA_ROUNDS)} {
  repair_antennas $diode -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_route {*}$route_options
  incr round
}
set added [expr {[diodes] - $before}]
puts "antenna rounds $round, diodes added $added"
set handle [open $reports/eco_antenna.txt w]
puts $handle "rounds $round\ndiodes_added $added"
close $handle

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} {
  error "nets are left unrouted"
}
write_db $back/10_route.odb
