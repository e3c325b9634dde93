# Hand-off views of one corner
# Each corner is written in a session of its own. With several corners
# loaded, the fast Liberty view gets the slow clock-to-output delays.
source flow/common.tcl
set back $::env(BACK)
set views $back/views
set corner $::env(VIEW_CORNER)
set design $::env(DESIGN)
file mkdir $views

# Libraries of this corner
set libraries [dict create \
  slow [list $::env(SLOW_LIB) {*}$::env(MACRO_SLOW_LIBS)] \
  typ [list $::env(TYP_LIB) {*}$::env(MACRO_TYP_LIBS)] \
  fast [list $::env(FAST_LIB) {*}$::env(MACRO_FAST_LIBS)]]
foreach lib [dict get $libraries $corner] {
  read_liberty $lib
}
read_db $back/11_final.odb

# Parasitics with the kit's nominal rules
# The rules are nominal only. The slow corner takes 12% more capacitance and
# the fast one 12% less, the spread of the kit's other rule sets.
set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
set nominal $views/${design}_nominal_$corner.spef
write_spef $nominal
set handle [open $nominal]
set text [read $handle]
close $handle
file delete $nominal
set handle [open $views/${design}_$corner.spef w]
puts -nonewline $handle [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
close $handle
read_spef $views/${design}_$corner.spef

# Constraints without an outside driver
# The timing model would count the clock port's driving cell into every arc,
# so the view leaves the driver to the level that instantiates the block.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
report_worst_slack -max
report_worst_slack -min

# Corner-free views from the first corner's session
if {$corner ne [lindex $::env(VIEW_CORNERS) 0]} {
  exit
}
write_abstract_lef -bloat_occupied_layers $views/$design.lef
write_verilog $views/$design.v
file copy -force $back/$design.gds $views/$design.gds
foreach sdc [list $::env(FUNC_SDC) $::env(SHIFT_SDC)] {
  file copy -force $sdc $views/[file tail $sdc]
}

# Pin order, edge by edge
set block [ord::get_db_block]
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [dict create \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}] \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
  set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  set along [expr {$edge in {south north} ? $x : $y}]
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  lappend pins [list $edge $along [$bterm getName] [$layer getName] $x $y]
}
set dbu [$block getDbUnitsPerMicron]
set handle [open $views/$design.pins w]
puts $handle "# edge order pin layer x_um y_um"
foreach edge {north east south west} {
  set order 0
  foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
    lassign $pin edge along name layer x y
    puts $handle [format "%s %d %s %s %.3f %.3f" $edge $order $name $layer [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr order
  }
}
close $handle
