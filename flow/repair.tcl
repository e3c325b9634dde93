# Electrical repair and setup repair after placement
source flow/common.tcl
load_stage 6_scan.odb
routing_layers
read_constraints $::env(FUNC_SDC)
free_test_controls
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# Slew, capacitance and fanout
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)

# Setup at the slow corner
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) -skip_last_gasp
report_worst_slack -max
report_tns

write_db $build/7_repair.odb
