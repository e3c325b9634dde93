# Port buffers and global placement
source flow/common.tcl
load_stage 4_grid.odb
routing_layers
read_constraints $::env(FUNC_SDC)
set_dont_use $::env(DONT_USE_CELLS)

# Every port gets a buffer of its own, every constant pin a tie cell
buffer_ports
repair_tie_fanout -separation 5 [get_lib_pins sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins sg13g2_tiehi/L_HI]

# Global placement
set options {}
if {$::env(PLACE_TIMING_DRIVEN)} {
  lappend options -timing_driven
}
if {$::env(PLACE_ROUTABILITY_DRIVEN)} {
  lappend options -routability_driven
}
global_placement -density $::env(PLACE_DENSITY) {*}$options

# Legal sites, so the chains are stitched by final places and keep-outs hold
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build/5_place.odb
