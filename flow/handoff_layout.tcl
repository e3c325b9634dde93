# Netlist, abstract and parasitics of a hand-off revision
set design $::env(DESIGN)
set views $::env(HANDOFF_DIR)
read_db $::env(HANDOFF_WORK)/$design.odb

write_verilog -remove_cells $::env(FILL_CELLS) $views/$design.v
write_abstract_lef -bloat_occupied_layers $views/$design.lef

# Parasitics, extracted last
# Extraction drops the router's patches from the wires in memory, so nothing
# that reads the wires may follow it. The kit's rules are nominal, so the slow
# corner takes 12% more capacitance and the fast one 12% less, as in the flow's
# own views.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
set nominal $::env(HANDOFF_WORK)/${design}_nominal.spef
write_spef $nominal
set handle [open $nominal]
set text [read $handle]
close $handle
file delete $nominal
if {[string first "*C_UNIT 1 PF" $text] < 0} {
  error "$nominal has no *C_UNIT 1 PF line to scale"
}
foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
  set handle [open $views/${design}_$corner.spef w]
  puts -nonewline $handle [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
  close $handle
}
