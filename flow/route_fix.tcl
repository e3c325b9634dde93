# Delay cells at hold misses and buffers at SRAM inputs of the routed database
# The general repair on the routed database put its delay cells on shared nets
# and broke setup on run 11. Here each listed endpoint gets one delay cell of
# its own at its pin, where the slow corner leaves enough setup slack, and
# each listed SRAM input one buffer at its pin.
source flow/common.tcl
fconfigure stdout -buffering line
set back $::env(BACK)
set reports $back/reports
read_libraries
read_db $::env(FIX_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
routing_layers
set block [ord::get_db_block]

# Lists from the corner sessions
set hold {}
set setup {}
set slew {}
set sizes {}
foreach file [glob $reports/fix_*_*.txt] {
  set source [open $file]
  foreach line [split [read $source] "\n"] {
    lassign $line kind name value
    switch -- $kind {
      hold {
        if {![dict exists $hold $name] || $value < [dict get $hold $name]} {
          dict set hold $name $value
        }
      }
      setup {dict set setup $name $value}
      slew {dict set slew $name $value}
      size {dict set sizes $name $value}
    }
  }
  close $source
}

# Cells and places before the edits
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc pin_location {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# The global router tracks the edits from here on
remove_fillers
global_route -start_incremental

# Hold
set index 0
set left 0
dict for {name slack} $hold {
  if {![dict exists $setup $name]} {
    error "no slow-corner setup slack for $name"
  }
  set margin [dict get $setup $name]
  if {$margin < $::env(FIX_HOLD_SETUP_MARGIN)} {
    puts [format "hold: %s keeps %.3f ns, setup slack %.3f ns" $name $slack $margin]
    incr left
    continue
  }
  set pin [get_pins $name]
  insert_buffer -buffer_cell $::env(FIX_HOLD_CELL) -load_pins [list $pin] -location [pin_location $pin] \
    -buffer_name fix_hold_$index -net_name fix_hold_net_$index
  puts [format "hold: %s %.3f ns, setup slack %.3f ns, fix_hold_%d" $name $slack $margin $index]
  incr index
}
puts "hold: $index delay cells, $left endpoints left"

# SRAM input slew
set count 0
dict for {name value} $slew {
  set pin [get_pins $name]
  insert_buffer -buffer_cell $::env(FIX_SLEW_BUFFER) -load_pins [list $pin] -location [pin_location $pin] \
    -buffer_name fix_slew_$count -net_name fix_slew_net_$count
  puts [format "slew: %s %.3f ns, fix_slew_%d" $name $value $count]
  incr count
}
puts "slew: $count buffers at SRAM inputs"

# Sizes, placed again below with the new cells
dict for {name master} $sizes {
  set inst [$block findInst $name]
  set cell [[ord::get_db] findMaster $master]
  if {$inst eq "NULL" || $cell eq "NULL"} {
    error "cannot size $name to $master"
  }
  $inst swapMaster $cell
}
puts "size: [dict size $sizes] cells sized up"

# Legal places, then new wires for every net at a new, sized or moved cell
detailed_placement -max_displacement $::env(PLACE_MAX_DISPLACEMENT)
check_placement -verbose
set changed {}
set moved 0
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  if {[dict exists $before $name]} {
    incr moved
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "[expr {$index + $count}] cells added, $moved moved, [dict size $changed] nets rerouted"
global_route -end_incremental -congestion_report_file $reports/congestion_fix.rpt

# Detailed route, diodes and fill
set route_options [list -output_drc $reports/fix_drc.rpt -or_seed $::env(ROUTE_SEED) \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1]
detailed_route {*}$route_options
set round 0
while {[check_antennas -report_file $reports/antenna_fix.rpt] && $round < $::env(ANTENNA_ROUNDS)} {
  repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_route {*}$route_options
  incr round
}
filler_placement $::env(FILL_CELLS)
check_placement
if {![design_is_routed]} {
  set open 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[incr open] <= 20} {
      puts "unrouted: [$net getName]"
    }
  }
  write_db $back/10_fix_unrouted.odb
  error "$open nets are left unrouted"
}
write_db $back/10_fix.odb
