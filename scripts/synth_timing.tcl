# Worst setup path at the slow corner into groups of registers of a synthesized
# netlist, with no wires: how deep synthesis mapped each group's cone.
#   make run CMD="NETLIST=build/flow/1_synth.v SLOW_LIB=\$(SLOW_LIB) \
#     MACRO_SLOW_LIBS='\$(MACRO_SLOW_LIBS)' sta -no_init -exit scripts/synth_timing.tcl"
# A group with no pins in the netlist stops the script.
foreach lib [concat $::env(SLOW_LIB) $::env(MACRO_SLOW_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design ucluelet_llc
read_sdc $::env(FUNC_SDC)
set_case_analysis 0 [get_ports scan_en]
foreach {label pattern} {
  writeback_address {address_compare.writeback_line*/D}
  written_1 {state_loop.written_1*/D}
  state_port_b {state_loop.state_*.u_macro/B_*}
} {
  set pins [get_pins -quiet $pattern]
  if {[llength $pins] == 0} {
    error "$label: no pins match $pattern"
  }
  set path [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1] 0]
  puts [format "%s: slack %.3f ns, %d path points, from %s to %s" $label [get_property $path slack] \
    [llength [get_property $path points]] [get_full_name [get_property [lindex [get_property $path points] 0] pin]] \
    [get_full_name [get_property $path endpoint]]]
}
