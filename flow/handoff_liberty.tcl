# Timing model of one corner for a hand-off revision
# Each corner has a session of its own. With several corners loaded, the fast
# model gets the slow clock-to-output delays and hides hold misses at the chip.
set design $::env(DESIGN)
set views $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
set corner $::env(HANDOFF_CORNER)
set libraries [dict create \
  slow [list $::env(SLOW_LIB) {*}$::env(MACRO_SLOW_LIBS)] \
  typ [list $::env(TYP_LIB) {*}$::env(MACRO_TYP_LIBS)] \
  fast [list $::env(FAST_LIB) {*}$::env(MACRO_FAST_LIBS)]]
foreach lib [dict get $libraries $corner] {
  read_liberty $lib
}
read_db $work/$design.odb
read_spef $views/${design}_$corner.spef

# Delivered func constraints without the outside drivers
# write_timing_model counts the driving cell of the clock port into every arc,
# so the model leaves the driver to the level that instantiates the block.
set handle [open $views/func.sdc]
set lines [split [read $handle] \n]
close $handle
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] == [llength $lines] || [lsearch -regexp $kept {set_driving_cell}] >= 0} {
  error "$views/func.sdc: set_driving_cell not found on lines of its own"
}
set model_sdc $work/model_$corner.sdc
set handle [open $model_sdc w]
puts -nonewline $handle [join $kept \n]
close $handle
read_sdc $model_sdc

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
