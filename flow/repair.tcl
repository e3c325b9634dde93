# Electrical repair and setup repair after placement
source flow/common.tcl
load_stage 6_scan.odb
routing_layers
read_constraints $::env(FUNC_SDC)
set_dont_use $::env(REPAIR_DONT_USE_CELLS)
repair_limits
estimate_parasitics -placement

# Slew, capacitance and fanout
# The scan enable is free here, so that its tree of 12,000 loads is buffered too.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)

# Setup at the slow corner
# The enable is held again, because its paths are only real in shift at 40 ns.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) -repair_tns 100
report_worst_slack -max
report_tns

write_db $build/7_repair.odb
