# Clock trees, then timing repair with the trees in place
source flow/common.tcl
set back $::env(BACK)

# Slow and fast corners
define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
read_liberty -corner fast $::env(FAST_LIB)
foreach lib $::env(MACRO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(PLACED_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
routing_layers
read_constraints $::env(FUNC_SDC)
set_dont_use $::env(REPAIR_DONT_USE_CELLS)
repair_limits

# The scan enable stays free while repair_design buffers it to every clock
# gate copy. The SDC holds it at 0 again once it is read after the tree.
unset_case_analysis [get_ports scan_en]

# Clock gates split by location
# A gate that clocks a whole register bank puts a subtree of its own below a
# leaf of the main tree, over a nanosecond later than the other registers.
# Copies of the gate, each driving at most CTS_GATE_GROUP registers within
# CTS_GATE_SPAN of each other, take the place of leaf buffers instead.
proc split_by_location {sinks size span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set across [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set up [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] == 1 || ([llength $sinks] <= $size && max($across, $up) <= $span)} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$across >= $up ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [split_by_location [lrange $sorted $half end] $size $span]]
}

set block [ord::get_db_block]
set copies 0
foreach gate [$block getInsts] {
  set master [$gate getMaster]
  if {[$master getName] ni $::env(CLOCK_GATES)} continue
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list $iterm {*}[[$iterm getInst] getLocation]]
    }
  }
  set index 0
  set span [expr {round($::env(CTS_GATE_SPAN) * [$block getDbUnitsPerMicron])}]
  foreach group [split_by_location $sinks $::env(CTS_GATE_GROUP) $span] {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block $master "[$gate getName]_copy$index"]
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_copy$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
  }
}
puts "added $copies clock gate copies"
global_connect
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement $::env(PLACE_MAX_DISPLACEMENT)

# Trees for clk and hclk
# Liberty limits every net to a fanout of 8, clock nets too, so leaf clusters
# hold at most 8 sinks and the trunk is buffered every CTS_BUF_DISTANCE.
# The SRAM clock pins are sinks like any register: with insertion delay off,
# the tree balances their pin arrival with the flops instead of leading them.
# Only the nets at the clock ports are listed, so the short nets below the
# gate copies get no buffers of their own.
set roots {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    lappend roots [[[$block findBTerm [get_full_name $source]] getNet] getName]
  }
}
repair_clock_inverters
clock_tree_synthesis -clk_nets $roots -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -macro_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -no_insertion_delay -repair_clock_nets
detailed_placement -max_displacement $::env(PLACE_MAX_DISPLACEMENT)

# Port budgets follow the built tree
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
repair_limits
estimate_parasitics -placement

# SRAM clock pins ahead of the registers
# Port budgets count from the registers' mean arrival, and an SRAM clock pin
# may lead it by less than 0.2 ns. A pin further ahead than MACRO_LEAD gets a
# buffer in front of it, about 0.1 ns, and is measured again.
proc late_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    error "no clock reaches [get_full_name $pin]"
  }
  return [sta::time_sta_ui [$path arrival]]
}
set macro_clocks {}
foreach inst [get_cells -filter "ref_name=~RM_IHPSG13_*"] {
  foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
    if {[regexp {^[AB]_CLK$} [get_property $pin lib_pin_name]]} {
      lappend macro_clocks $pin
    }
  }
}
set registers {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[[[$pin instance] cell] name] ni $::env(CLOCK_GATES)} {
    lappend registers $pin
  }
}
for {set round 1} {$round <= 3} {incr round} {
  sta::find_timing
  set mean [expr {[tcl::mathop::+ {*}[lmap pin $registers {late_arrival $pin}]] / [llength $registers]}]
  set delayed 0
  foreach pin $macro_clocks {
    set lead [expr {$mean - [late_arrival $pin]}]
    if {$lead <= $::env(MACRO_LEAD)} continue
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
    set x [expr {[$box xMin] / 1000.0 + ([$box xMax] - [$box xMin]) / 2000.0}]
    set y [expr {[$box yMin] / 1000.0}]
    # Buffer and net need names of their own, or the netlist declares one
    # name twice and no simulator reads it.
    insert_buffer -buffer_cell $::env(MACRO_CLOCK_BUFFER) -load_pins [list $pin] \
      -location [list $x $y] -buffer_name [format "macro_clock_delay_%d_%d" $round $delayed] \
      -net_name [format "macro_clock_%d_%d" $round $delayed]
    incr delayed
  }
  puts [format "register mean %.3f ns, %d SRAM clock pins delayed" $mean $delayed]
  if {!$delayed} break
  detailed_placement -max_displacement $::env(PLACE_MAX_DISPLACEMENT)
  estimate_parasitics -placement
}

report_worst_slack -max
report_worst_slack -min

# Setup in the functional mode, then hold with margin, at both corners
# For hold the scan enable is freed, so that the shift paths between scan
# flops get their delay cells too. Their setup at the core clock's period
# would be far stricter than shifting at 25 MHz, so setup repair leaves them.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -verbose
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -verbose
detailed_placement -max_displacement $::env(PLACE_MAX_DISPLACEMENT)
check_placement -verbose
optimize_mirroring

# Reports in the functional mode
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
file mkdir $back/reports
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "%s: worst setup slack %.3f ns, worst hold slack %.3f ns" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -scenes slow > $back/reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -scenes fast > $back/reports/cts_hold.rpt
report_design_area

write_db $back/9_cts.odb
