# Synthesised netlist as JSON, with the cells' pin directions from Liberty
yosys -import
read_liberty -lib $::env(SLOW_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) {
  read_liberty -lib $lib
}
read_verilog $::env(ECO_SYNTH_NETLIST)
write_json $::env(ECO_SYNTH_JSON)
