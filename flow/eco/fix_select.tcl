# Pins and nets that the repair of a routed change edits, seen from one corner and mode
# The lists of the base's fix come first: hold misses at the fast corner with
# the setup slack at their pins, and SRAM inputs near their slew limit. At the
# slow corner, every net with a load pin over ECO_FIX_SLEW is listed as well,
# with its worst slew. On run 17 a net of the change that a cell of the base
# drives over 227 um reached 3.028 ns, against a limit of 2.507 ns, once it
# was routed and had taken a diode.
set ::fix_keeps_sizes 1
source flow/route_fix_select.tcl

if {$corner eq "slow" && $mode eq "func"} {
  set worst {}
  foreach pin [get_pins -of_objects [get_cells *] -filter "direction==input"] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $::env(ECO_FIX_SLEW)} continue
    # The clock tree stays as it is
    if {[llength [get_property $pin clocks]] > 0} continue
    set net [get_nets -of_objects $pin]
    if {$net eq ""} continue
    set name [get_full_name $net]
    if {![dict exists $worst $name] || $slew > [dict get $worst $name]} {
      dict set worst $name $slew
    }
  }
  set handle [open $back/reports/fix_nets_slow.txt w]
  dict for {name slew} $worst {
    puts $handle [format "net %s %.4f" $name $slew]
  }
  close $handle
  puts "$mode $corner: [dict size $worst] nets with a load over $::env(ECO_FIX_SLEW) ns of slew"
}

# Sizes of the change's own cells on the extracted parasitics
# The change's repair sized its cells on placement parasitics. On run 32's
# first change a buf_2 of the change drove 162 fF once routed (0.67 ns) and
# a nor2_1 behind it 31 fF, on the worst path. Here setup repair sizes up the
# change's cells alone, every cell of the revision it starts from held, on
# this corner's parasitics; the wires stay as they are, so the extracted
# figures hold after it. A cell of the base that drives a net of the change
# with a drive-1 master and over ECO_FIX_DRIVE_SLEW ns of slew on a failing
# path is listed as a net, and takes a buffer beside it for every load, since
# it keeps its size. So does a cell of the change whose master has no larger
# size in the kit (xnor2, xor2, nand3, nand4, o21ai and others), which sizing
# cannot help, over ECO_FIX_UNSIZED_SLEW ns: on run 49's first change an
# xnor2_1 of the owner compare drove 247 um of wire with 1.03 ns of slew,
# 0.94 ns, on the worst path and on the state loop's.
if {$corner eq "slow" && $mode eq "func"} {
  set names_file $back/start_cells.txt
  if {![file exists $names_file]} {
    error "no $names_file: the cells of the revision that the change starts from"
  }
  set start {}
  set source [open $names_file]
  foreach name [split [read $source] "\n"] {
    if {$name ne ""} {
      dict set start $name 1
    }
  }
  close $source
  if {[dict size $start] == 0} {
    error "$names_file names no cell"
  }
  set block [ord::get_db_block]
  set masters {}
  set held 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set masters $name [[$inst getMaster] getName]
    if {[dict exists $start $name]} {
      $inst setDoNotTouch 1
      incr held
    }
  }
  puts "$mode $corner: sizing holds $held cells of the start, [expr {[dict size $masters] - $held}] are the change's"
  source $::env(PLATFORM_DIR)/setRC.tcl
  routing_layers
  set_dont_use $::env(REPAIR_DONT_USE_CELLS)
  set_global_routing_layer_adjustment Metal2 $::env(GROUTE_ADJUST_METAL2)
  set_global_routing_layer_adjustment Metal3 $::env(GROUTE_ADJUST_METAL3)
  # the resizer's sizing updates the global router's dirty nets
  global_route -start_incremental
  set wns_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns_before [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_pin_swap \
    -skip_gate_cloning -skip_buffer_removal -skip_buffering -max_iterations $::env(ECO_FIX_SIZE_ITERATIONS)
  # Repair estimates the wires at the cells it sized; the extracted ones are read again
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
      if {[dict exists $start $name]} {
        error "sizing changed $name of the start"
      }
      puts $handle "size $name $master"
      incr sized
    }
  }
  puts [format "%s %s: %d cells of the change sized up, setup %.3f ns (TNS %.1f) before, %.3f ns (TNS %.1f) after" \
    $mode $corner $sized $wns_before $tns_before $wns_after $tns_after]

  # Small cells of the start that drive the change's cells on failing paths
  # (names compared without the escapes that the database keeps)
  set plain {}
  dict for {name value} $start {
    dict set plain [string map {\\ {}} $name] 1
  }
  set listed {}
  foreach cell [get_cells *] {
    if {[dict exists $plain [string map {\\ {}} [get_full_name $cell]]]} continue
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
      set net [get_nets -of_objects $pin]
      if {$net eq ""} continue
      set net_name [get_full_name $net]
      if {[dict exists $listed $net_name]} continue
      set drivers [get_pins -of_objects $net -filter "direction==output"]
      if {[llength $drivers] != 1} continue
      set driver [get_cells -of_objects $drivers]
      set driver_master [get_property $driver ref_name]
      if {![string match *_1 $driver_master]} continue
      if {![dict exists $plain [string map {\\ {}} [get_full_name $driver]]] &&
          [llength [get_lib_cells -quiet [regsub {_1$} $driver_master {_*}]]] != 1} continue
      if {[llength [get_property $drivers clocks]] > 0} continue
      set slack [get_property $drivers slack_max]
      set slew [get_property $drivers slew_max]
      set limit [expr {[dict exists $plain [string map {\\ {}} [get_full_name $driver]]] ?
        $::env(ECO_FIX_DRIVE_SLEW) : $::env(ECO_FIX_UNSIZED_SLEW)}]
      if {$slack eq "" || $slack >= 0 || $slew <= $limit} continue
      dict set listed $net_name [list $slew $slack [get_full_name $driver] [get_property $driver ref_name]]
    }
  }
  dict for {name figures} $listed {
    lassign $figures slew slack driver master
    puts $handle [format "net %s %.4f" $name $slew]
    puts [format "%s %s: %s (%s) drives %s with %.3f ns of slew, setup slack %.3f ns" \
      $mode $corner $driver $master $name $slew $slack]
  }
  puts "$mode $corner: [dict size $listed] nets of the change driven by a drive-1 cell of the start over $::env(ECO_FIX_DRIVE_SLEW) ns or by a cell of the change with no larger size over $::env(ECO_FIX_UNSIZED_SLEW) ns"
  close $handle
}
