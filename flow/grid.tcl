# Supply grid
source flow/common.tcl
load_stage 3_pins.odb
set block [ord::get_db_block]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails and TopMetal1 stripes, which carry the block pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(GRID_TOP_WIDTH) -pitch $::env(GRID_TOP_PITCH) \
  -offset $::env(GRID_TOP_OFFSET) -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grids, one for each master and orientation
# Metal5 is the only signal layer over an SRAM, so its stripes cover only the band
# of supply pins, which lies on the pin edge: the bottom in R0 and the top in MX.
set used {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  dict set used [$master getName] [$inst getOrient] $master
}
dict for {name orients} $used {
  dict for {orient master} $orients {
    set band 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} continue
      set band [expr {max($band, [[$mterm getBBox] yMax])}]
    }
    set band [expr {$band / double([$block getDbUnitsPerMicron])}]
    set height [expr {[$master getHeight] / double([$block getDbUnitsPerMicron])}]
    set count [expr {int(($band - $::env(GRID_SRAM_WIDTH)) / $::env(GRID_SRAM_PITCH))}]
    set offset 1.0
    if {$orient eq "MX"} {
      set offset [expr {$height - $band + 1.0}]
    }
    set grid sram_${name}_$orient
    define_pdn_grid -name $grid -macro -cells $name -orient $orient -voltage_domains CORE
    add_pdn_stripe -grid $grid -layer Metal5 -width $::env(GRID_SRAM_WIDTH) -spacing $::env(GRID_SRAM_SPACING) \
      -pitch $::env(GRID_SRAM_PITCH) -offset $offset -number_of_straps $count
    add_pdn_connect -grid $grid -layers {Metal4 Metal5}
    add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
  }
}
pdngen

# Every supply pin on a net, every net joined
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "$unconnected supply pins are unconnected"
}
check_power_grid -net VDD -error_file $build/reports/grid_vdd.rpt
check_power_grid -net VSS -error_file $build/reports/grid_vss.rpt

write_db $build/4_grid.odb
