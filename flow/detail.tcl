# Legal placement
source flow/common.tcl
load_stage 7_repair.odb
routing_layers
set_dont_use $::env(REPAIR_DONT_USE_CELLS)

detailed_placement
optimize_mirroring
check_placement -verbose

# Every cell on the rails
check_power_grid -net VDD -error_file $build/reports/detail_grid_vdd.rpt
check_power_grid -net VSS -error_file $build/reports/detail_grid_vss.rpt

report_design_area
write_db $build/8_detail.odb
write_def $build/8_detail.def
