# Pins that the routed-database fix edits, seen from one corner and mode
# Each corner is timed in a session of its own, as sign-off times it, because
# the port budgets' reference register is chosen over every corner loaded.
source flow/common.tcl
fconfigure stdout -buffering line
set back $::env(BACK)
set corner $::env(FIX_CORNER)
set mode $::env(FIX_MODE)

set libraries [dict create \
  slow [list $::env(SLOW_LIB) {*}$::env(MACRO_SLOW_LIBS)] \
  fast [list $::env(FAST_LIB) {*}$::env(MACRO_FAST_LIBS)]]
foreach lib [dict get $libraries $corner] {
  read_liberty $lib
}
read_db $::env(FIX_ODB)
read_spef $::env(FIX_SPEF_PREFIX)_$corner.spef

# Constraints after the parasitics
# Read before them, the port budgets took their reference register from
# unextracted clock arrivals, and 25 hold misses of the memory fill inputs at
# the fast corner did not show.
set ::clock_tree_built 1
read_constraints [dict get [dict create func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $mode]

set handle [open $back/reports/fix_${mode}_$corner.txt w]

# Hold misses and the setup slack left at their pins
# The fast corner lists the endpoints under the margin; the slow corner gives
# the setup slack at every endpoint that any fast list named.
if {$corner eq "fast"} {
  set count 0
  foreach path_end [find_timing_paths -path_delay min -slack_max $::env(FIX_HOLD_MARGIN) \
      -group_path_count 10000 -endpoint_path_count 1] {
    puts $handle [format "hold %s %.4f" [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]]
    incr count
  }
  puts "$mode $corner: $count endpoints under $::env(FIX_HOLD_MARGIN) ns of hold slack"
} else {
  set names {}
  foreach file [glob -nocomplain $back/reports/fix_*_fast.txt] {
    set source [open $file]
    foreach line [split [read $source] "\n"] {
      if {[lindex $line 0] eq "hold"} {
        lappend names [lindex $line 1]
      }
    }
    close $source
  }
  foreach name [lsort -unique $names] {
    puts $handle [format "setup %s %.4f" $name [get_property [get_pins $name] slack_max]]
  }

  # SRAM inputs near their slew limit
  set count 0
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name=~RM_IHPSG13_*"] -filter "direction==input"] {
    if {[regexp {CLK} [get_property $pin lib_pin_name]]} continue
    set slew [get_property $pin slew_max]
    if {$slew > $::env(FIX_SRAM_SLEW)} {
      puts $handle [format "slew %s %.4f" [get_full_name $pin] $slew]
      incr count
    }
  }
  puts "$mode $corner: [llength [lsort -unique $names]] hold endpoints timed for setup, $count SRAM inputs over $::env(FIX_SRAM_SLEW) ns"
}
close $handle

report_worst_slack -max
report_worst_slack -min
