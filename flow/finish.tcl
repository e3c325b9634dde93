# Final database, DEF, netlist and GDS
source flow/common.tcl
set back $::env(BACK)
read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(FINISH_ODB)

# Every supply pin on its net, fill and diodes included
# global_connect passes over cells marked dont_touch, such as the SRAM read
# buffers, so the mark is lifted while it runs.
set untouchable {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend untouchable $inst
  }
}
global_connect
foreach inst $untouchable {
  $inst setDoNotTouch 1
}
puts "[llength $untouchable] dont_touch cells connected to their supplies"
if {![design_is_routed]} {
  error "nets are left unrouted"
}
check_placement
report_design_area

# The database and DEF come first: extraction drops the router's patches
write_db $back/11_final.odb
write_def $back/$::env(DESIGN).def
write_verilog -remove_cells $::env(FILL_CELLS) $back/$::env(DESIGN).v

# KLayout technology with absolute LEF paths
# The kit's file names its LEFs relative to the DEF, which would lose every via
# of a DEF read from this folder.
set technology $back/klayout.lyt
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $::env(PLATFORM_DIR)/sg13g2.lyt --output $technology \
  --lef-files $::env(TECH_LEF) $::env(CELL_LEF) {*}$::env(MACRO_LEFS) \
  --reference-dir $back --map-files $::env(PLATFORM_DIR)/sg13g2.map

# Stream with the kit's layer map
# Pins land on each metal's pin datatype 2 beside the drawing, as the kit's
# decks read them, so no copy to another datatype is needed.
set layouts [list $::env(PLATFORM_DIR)/gds/sg13g2_stdcell.gds]
foreach macro $::env(MACROS) {
  lappend layouts $::env(SRAM_DIR)/gds/$macro.gds
}
exec klayout -zz -rd design_name=$::env(DESIGN) -rd in_def=$back/$::env(DESIGN).def \
  -rd in_files=[join $layouts] -rd seal_file= -rd out_file=$back/$::env(DESIGN).gds \
  -rd tech_file=$technology -rd layer_map=$::env(PLATFORM_DIR)/sg13g2.map \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
