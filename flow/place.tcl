# Port buffers and global placement
source flow/common.tcl
load_stage 4_grid.odb
routing_layers
read_constraints $::env(FUNC_SDC)
set_dont_use $::env(REPAIR_DONT_USE_CELLS)

# Every port gets a buffer of its own, every eight constant pins a tie cell
buffer_ports
repair_tie_fanout -separation 5 -max_fanout 8 [get_lib_pins sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 -max_fanout 8 [get_lib_pins sg13g2_tiehi/L_HI]

# Read buffers beside the SRAM pins
# An SRAM output may drive 64 fF at the typical and fast corners, and a read
# register placed by the data flow sat up to 350 um away. Each output pin
# whose only load is a register gets a buffer across the halo from it,
# alternate bits in two rows, held there while the rest is placed. Registers
# moved there instead filled the channels, and the clock gate copies that
# legalisation pushed out of them clocked their registers 0.9 ns late.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set buffer_master [[ord::get_db] findMaster $::env(READ_BUFFER)]
set height [$buffer_master getHeight]
set width [$buffer_master getWidth]
set pinned {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  set bit 0
  foreach iterm [$macro getITerms] {
    if {![regexp {^[AB]_DOUT} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads {}
    foreach other [$net getITerms] {
      if {[$other getInst] ne $macro} {
        lappend loads $other
      }
    }
    if {[llength $loads] != 1} continue
    set register [[lindex $loads 0] getInst]
    set master [$register getMaster]
    if {![regexp {dfrbp} [$master getName]] || [[lindex $loads 0] getMTerm] ne [$master findMTerm D]} continue
    lassign [$iterm getAvgXY] found x y
    set row [expr {$bit % 2}]
    if {$y - [$box yMin] < [$box yMax] - $y} {
      set y [expr {[$box yMin] - $halo - (1 + $row) * $height}]
    } else {
      set y [expr {[$box yMax] + $halo + $row * $height}]
    }
    set x [expr {max([$box xMin], min([$box xMax] - $width, $x - $width / 2))}]
    set index [llength $pinned]
    insert_buffer -buffer_cell $::env(READ_BUFFER) -load_pins [get_pins "[$register getName]/D"] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name read_buffer_$index -net_name read_data_$index
    set buffer NULL
    foreach other [[[$register findITerm D] getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set buffer [$other getInst]
      }
    }
    if {$buffer eq "NULL" || [$buffer getMaster] ne $buffer_master} {
      error "no read buffer in front of [$register getName]"
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus FIRM
    $buffer setDoNotTouch 1
    lappend pinned $buffer
    incr bit
  }
}
puts "[llength $pinned] read buffers placed beside their SRAM pins"

# Port buffers at their pins
# Left free, an output buffer sat beside its register and drove the whole way
# to the pin, up to 345 fF. At the pin, the register's own net is repaired.
set core [$block getCoreArea]
set buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
  lassign [$bterm getFirstPinLocation] found x y
  if {!$found} continue
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    if {![regexp {^(input|output)[0-9]+$} [$buffer getName]]} continue
    set master [$buffer getMaster]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus FIRM
    lappend pinned $buffer
    incr buffers
  }
}
puts "$buffers port buffers placed at their pins"

# Global placement
set options {}
if {$::env(PLACE_TIMING_DRIVEN)} {
  lappend options -timing_driven
}
if {$::env(PLACE_ROUTABILITY_DRIVEN)} {
  lappend options -routability_driven
}
global_placement -density $::env(PLACE_DENSITY) {*}$options
foreach inst $pinned {
  $inst setPlacementStatus PLACED
}

# Response registers beside the last multiplexer level
# The rsp outputs leave about 4 ns after their registers, so each register
# stands next to the gate that drives its D pin rather than near the north
# edge, and the long wire to the pin is on the side with time to spare.
set moved 0
foreach inst [$block getInsts] {
  if {![regexp $::env(PLACE_NEAR_DRIVER) [$inst getName]]} continue
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
  foreach iterm [[$data getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      $inst setLocation {*}[[$iterm getInst] getLocation]
      incr moved
    }
  }
}
puts "$moved response registers moved beside their drivers"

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
