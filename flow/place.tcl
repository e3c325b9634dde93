# Port buffers and global placement
source flow/common.tcl
load_stage 4_grid.odb
routing_layers
read_constraints $::env(FUNC_SDC)
set_dont_use $::env(DONT_USE_CELLS)

# Every port gets a buffer of its own, every eight constant pins a tie cell
buffer_ports
repair_tie_fanout -separation 5 -max_fanout 8 [get_lib_pins sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 -max_fanout 8 [get_lib_pins sg13g2_tiehi/L_HI]

# Global placement
set options {}
if {$::env(PLACE_TIMING_DRIVEN)} {
  lappend options -timing_driven
}
if {$::env(PLACE_ROUTABILITY_DRIVEN)} {
  lappend options -routability_driven
}
global_placement -density $::env(PLACE_DENSITY) {*}$options

# Legal sites, so the chains are stitched by final places and keep-outs hold
detailed_placement

# Ties shared by neighbouring pins
# Every flop without a reset holds its RESET_B high, and repair_tie_fanout gives each
# such pin a tie cell of its own. Up to eight pins in one 20 um tile share one instead.
set block [ord::get_db_block]
set tile [expr {20 * [$block getDbUnitsPerMicron]}]
set shared {}
set doomed {}
set removed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_tiehi sg13g2_tielo}} continue
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  lassign [$inst getLocation] x y
  set key "$master [expr {$x / $tile}] [expr {$y / $tile}]"
  if {[dict exists $shared $key]} {
    lassign [dict get $shared $key] target count
    if {$count + [llength $loads] <= 8 && [llength [$net getBTerms]] == 0} {
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $target
      }
      lappend doomed $inst $net
      dict set shared $key [list $target [expr {$count + [llength $loads]}]]
      continue
    }
  }
  dict set shared $key [list $net [llength $loads]]
}
foreach {inst net} $doomed {
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
}
puts "removed $removed tie cells"
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build/5_place.odb
