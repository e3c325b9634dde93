# Generic gates with the RTL's wire names, for finding where a change lands
yosys -import

read_liberty -lib $::env(SLOW_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) {
  read_liberty -lib $lib
}
read_slang -D SYNTHESIS --top $::env(DESIGN) -G WB_DEPTH=$::env(WB_DEPTH) {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $::env(DESIGN)

# Same steps as synthesis, without ABC, so that named wires survive
synth -flatten -top $::env(DESIGN) -run :fine
synth -top $::env(DESIGN) -run fine:check -noabc
chformal -remove
delete t:\$print
opt

# Flops named as synthesis names them
splitnets
yosys rename -wire t:*DFF*
write_json $::env(ECO_GENERIC_JSON)
