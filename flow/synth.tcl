# Yosys synthesis at the slow corner
yosys -import
set build $::env(BUILD)
set reports $build/reports

# Libraries as black boxes
read_liberty -lib $::env(SLOW_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) {
  read_liberty -lib $lib
}

# Elaboration
read_slang -D SYNTHESIS --top $::env(DESIGN) -G WB_DEPTH=$::env(WB_DEPTH) {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $::env(DESIGN)

# Generic synthesis, flat
synth -flatten -top $::env(DESIGN) -run :fine
synth -top $::env(DESIGN) -run fine:check
chformal -remove
delete t:\$print
opt -purge

# Flops keep their RTL names for equivalence
splitnets
yosys rename -wire t:*DFF*

# Flops and latches
techmap -map $::env(PLATFORM_DIR)/cells_latch.v
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $::env(SLOW_LIB) {*}$dont_use
opt

# Logic mapping for delay
setundef -zero
set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(ABC_DRIVER)"
puts $handle "set_load $::env(ABC_LOAD_FF)"
close $handle
abc -D $::env(ABC_PERIOD_PS) -liberty $::env(SLOW_LIB) {*}$dont_use -constr $constraints -script $::env(ABC_SCRIPT)

# Clean-up and ties
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

# Reports and netlist
set stat_libs [list -liberty $::env(SLOW_LIB)]
foreach lib $::env(MACRO_SLOW_LIBS) {
  lappend stat_libs -liberty $lib
}
tee -o $reports/synth_stat.txt stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
