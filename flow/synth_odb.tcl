# Netlist into a database
source flow/common.tcl
read_views
read_verilog $build/1_synth.v
link_design $::env(DESIGN)
write_db $build/1_synth.odb
