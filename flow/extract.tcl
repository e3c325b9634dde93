# Parasitics of a routed database at the slow and fast corners
# Extraction drops the router's patches from the wires in memory, so it runs
# in a session of its own that writes nothing back. The kit gives nominal
# rules only, so the slow corner takes 12% more capacitance and the fast one
# 12% less, as the hand-off views do.
source flow/common.tcl
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
set prefix $::env(EXTRACT_PREFIX)
write_spef $prefix.spef
set handle [open $prefix.spef]
set text [read $handle]
close $handle
foreach {corner scale} {slow 1.12 fast 0.88} {
  set handle [open ${prefix}_$corner.spef w]
  puts -nonewline $handle [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
  close $handle
}
file delete $prefix.spef
