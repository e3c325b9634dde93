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

# Sizes on the extracted parasitics
# On run 44 two endpoints missed setup at the slow corner by up to 60 ps, on
# paths from a data bank's read register to rsp_data through drive-1 cells on
# 47 and 60 fF of routed wire. Setup repair sizes cells on the failing paths
# only, with no new buffer, and the wires stay as they are. A change after
# freeze sets fix_keeps_sizes, because the cells that it starts from are frozen.
if {$corner eq "slow" && $mode eq "func" && ![info exists ::fix_keeps_sizes]} {
  set size_margin 0.1
  set size_iterations 200
  set block [ord::get_db_block]
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  routing_layers
  set_dont_use $::env(REPAIR_DONT_USE_CELLS)
  set_global_routing_layer_adjustment Metal2 $::env(GROUTE_ADJUST_METAL2)
  set_global_routing_layer_adjustment Metal3 $::env(GROUTE_ADJUST_METAL3)
  global_route -start_incremental
  set wns_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns_before [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  if {$wns_before < $size_margin} {
    repair_timing -setup -setup_margin $size_margin -repair_tns 100 -skip_pin_swap \
      -skip_gate_cloning -skip_buffer_removal -skip_buffering -max_iterations $size_iterations
  }
  read_spef $::env(FIX_SPEF_PREFIX)_$corner.spef
  set wns_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns_after [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set handle [open $back/reports/fix_size_slow.txt w]
  set sized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters $name]} {
      error "sizing added $name"
    }
    if {$master ne [dict get $masters $name]} {
      # listed whole, since the database's names keep their escapes
      puts $handle [list size $name $master]
      puts "size: $name [dict get $masters $name] to $master"
      incr sized
    }
  }
  close $handle
  puts [format "%s %s: %d cells sized up, setup %.3f ns (TNS %.1f) before, %.3f ns (TNS %.1f) after" \
    $mode $corner $sized $wns_before $tns_before $wns_after $tns_after]
}

report_worst_slack -max
report_worst_slack -min
