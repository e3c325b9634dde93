# State loop slack into port B of the state macros, and free sites around the loop

proc required {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc setting {name default} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return $::env($name)
  }
  return $default
}

# Sorted, merged [low high] intervals
proc merge_intervals {intervals} {
  set merged {}
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval low high
    if {[llength $merged] && $low <= [lindex $merged end 1] + 1} {
      lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
    } else {
      lappend merged [list $low $high]
    }
  }
  return $merged
}

proc check {} {
  set_thread_count [setting THREADS 4]
  set radius_um [setting STATE_LOOP_RADIUS 50]
  set margin [setting STATE_LOOP_MARGIN 1.0]

  # Design and constraints
  foreach lib [required STATE_LOOP_LIBS] {
    read_liberty $lib
  }
  read_db [required STATE_LOOP_ODB]
  read_spef [required STATE_LOOP_SPEF]
  # Port budgets in the SDC refer to the propagated tree.
  set ::clock_tree_built 1
  read_sdc [required STATE_LOOP_SDC]
  set_cmd_units -time ns -capacitance fF -distance um

  # Port B endpoints
  set ends [get_pins -quiet state_loop.state_*.u_macro/B_*]
  if {[llength $ends] == 0} {
    error "no port B pins on state_loop.state_*.u_macro"
  }
  set path_ends [find_timing_paths -path_delay max -to $ends -group_path_count 100000 \
                   -endpoint_path_count 1 -sort_by_slack]
  if {[llength $path_ends] == 0} {
    error "no timed path into port B of the state macros"
  }

  # Slack by endpoint and by start register
  set below 0
  set worst_by_start [dict create]
  set count_by_start [dict create]
  foreach path_end $path_ends {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$slack < $margin} {
      incr below
    }
    set start [get_full_name [[[$path_end path] start_path] pin]]
    regsub {/[^/]*$} $start {} start
    regsub -all {\[\d+\]} $start {*} start
    regsub {\$_\w+$} $start {} start
    if {![dict exists $worst_by_start $start]} {
      dict set worst_by_start $start $slack
    }
    dict incr count_by_start $start
  }
  set worst [lindex $path_ends 0]
  set worst_slack [sta::time_sta_ui [$worst slack]]
  set worst_start [get_full_name [[[$worst path] start_path] pin]]
  set worst_end [get_full_name [$worst pin]]
  puts [format "state loop: %d timed pins of %d on port B, worst setup slack %.3f ns" \
          [llength $path_ends] [llength $ends] $worst_slack]
  puts "worst path: $worst_start to $worst_end"
  puts [format "pins under the %.2f ns margin: %d" $margin $below]
  puts "pins by the start of their worst path:"
  dict for {start slack} $worst_by_start {
    puts [format "  %-40s %4d pins, worst %.3f ns" $start [dict get $count_by_start $start] $slack]
  }
  report_checks -path_delay max -to $worst_end -format full_clock_expanded \
    -fields {capacitance slew fanout} -digits 3

  # Worst path from each group of start registers, so the state read and
  # the bypass registers show even where another start is worse
  set end_names [lmap pin $ends {get_full_name $pin}]
  set starts {}
  foreach pin [get_fanin -to $ends -startpoints_only -flat] {
    if {[get_full_name $pin] ni $end_names} {
      lappend starts $pin
    }
  }
  set groups [dict create]
  foreach pin $starts {
    set name [get_full_name $pin]
    regsub {/[^/]*$} $name {} name
    regsub -all {\[\d+\]} $name {*} name
    regsub {\$_\w+$} $name {} name
    dict lappend groups $name $pin
  }
  puts "worst path into port B from each start group:"
  dict for {name pins} $groups {
    set path_end [find_timing_paths -path_delay max -from $pins -to $ends -group_path_count 1]
    if {[llength $path_end] == 0} {
      puts [format "  %-40s %4d pins, no timed path" $name [llength $pins]]
      continue
    }
    puts [format "  %-40s %4d pins, worst %.3f ns to %s" $name [llength $pins] \
            [sta::time_sta_ui [$path_end slack]] [get_full_name [$path_end pin]]]
  }

  # Loop cells
  # The loop is the logic between the state loop's own registers and port B.
  # Inputs from other units join it at gates that are counted, while their
  # registers and the wires to them are not.
  set registers {}
  foreach pin $starts {
    if {[string first / [get_full_name $pin]] < 0} {
      continue
    }
    set cell [$pin instance]
    if {[string match "state_loop.*" [get_full_name $cell]]
        && ![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      lappend registers $cell
    }
  }
  set registers [lsort -unique $registers]
  if {[llength $registers] == 0} {
    error "no state_loop register reaches port B of the state macros"
  }
  set outputs {}
  foreach cell $registers {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      lappend outputs $pin
    }
  }
  set upstream [get_fanin -to $ends -flat -only_cells]
  set downstream [get_fanout -from $outputs -flat -only_cells]
  set loop [dict create]
  foreach cell $downstream {
    dict set loop [get_full_name $cell] 1
  }
  set objects [dict create]
  foreach cell $registers {
    dict set objects [get_full_name $cell] $cell
  }
  set registers [dict keys $objects]
  set sequential [dict create]
  foreach cell [all_registers -cells] {
    dict set sequential [get_full_name $cell] 1
  }
  set logic {}
  foreach cell $upstream {
    set name [get_full_name $cell]
    if {[dict exists $loop $name] && ![dict exists $sequential $name]
        && ![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      lappend logic $name
      dict set objects $name $cell
    }
  }
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set boxes [dict create]
  dict for {name cell} $objects {
    set instance [sta::sta_to_db_inst $cell]
    if {![$instance isPlaced]} {
      error "loop cell $name is not placed"
    }
    set box [$instance getBBox]
    dict set boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # Where the loop stands, as the range of cell centres and its middle 90%
  set xs [lsort -real [lmap {name box} $boxes {expr {([lindex $box 0] + [lindex $box 2]) / 2.0 / $dbu}}]]
  set ys [lsort -real [lmap {name box} $boxes {expr {([lindex $box 1] + [lindex $box 3]) / 2.0 / $dbu}}]]
  set low [expr {int(0.05 * ([llength $xs] - 1))}]
  set high [expr {int(ceil(0.95 * ([llength $xs] - 1)))}]
  puts [format "loop cells: %d registers and %d logic cells" [llength $registers] [llength $logic]]
  puts [format "  centres at x %.0f to %.0f um, y %.0f to %.0f um, the middle 90%% at x %.0f to %.0f um, y %.0f to %.0f um" \
          [lindex $xs 0] [lindex $xs end] [lindex $ys 0] [lindex $ys end] \
          [lindex $xs $low] [lindex $xs $high] [lindex $ys $low] [lindex $ys $high]]

  # Free sites around the loop
  # Filler cells leave a site free. Every other cell, a hard blockage and a
  # macro take it.
  set shapes {}
  foreach instance [$block getInsts] {
    if {[[$instance getMaster] getType] eq "CORE_SPACER" || ![$instance isPlaced]} {
      continue
    }
    set box [$instance getBBox]
    lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set register_boxes [lmap name $registers {dict get $boxes $name}]
  foreach {label around} [list "the loop" [dict values $boxes] "the loop's registers" $register_boxes] {
    lassign [free_sites $block $around [expr {$radius_um * $dbu}] $shapes] free rows area
    puts [format "free sites within %s um of %s: %d in %d rows, %.0f um2" \
            $radius_um $label $free $rows $area]
  }
  if {$worst_slack < $margin} {
    error [format "worst setup slack %.3f ns is under the %.2f ns reserve" $worst_slack $margin]
  }
  puts "PASS"
}

# Sites that come within the radius of any box and that no shape covers
proc free_sites {block boxes radius shapes} {
  set dbu [$block getDefUnits]
  set rows [$block getRows]
  set pitch [[[lindex $rows 0] getSite] getHeight]
  set base [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
  set rows_at [dict create]
  set near [dict create]
  foreach row $rows {
    set row_box [$row getBBox]
    set x0 [$row_box xMin]
    set y0 [$row_box yMin]
    set y1 [$row_box yMax]
    if {($y0 - $base) % $pitch != 0 || $y1 - $y0 != $pitch} {
      error "row [$row getName] is off the grid of [expr {double($pitch) / $dbu}] um rows"
    }
    set width [$row getSpacing]
    set count [$row getSiteCount]
    set intervals {}
    foreach box $boxes {
      lassign $box cx0 cy0 cx1 cy1
      set dy [expr {max(0, $cy0 - $y1, $y0 - $cy1)}]
      if {$dy > $radius} {
        continue
      }
      set reach [expr {sqrt(double($radius) * $radius - double($dy) * $dy)}]
      set low [expr {max(0, int(ceil(($cx0 - $reach - $x0 - $width) / double($width))))}]
      set high [expr {min($count - 1, int(floor(($cx1 + $reach - $x0) / double($width))))}]
      if {$low <= $high} {
        lappend intervals [list $low $high]
      }
    }
    if {[llength $intervals]} {
      dict set near $row [merge_intervals $intervals]
      dict lappend rows_at [expr {($y0 - $base) / $pitch}] $row
    }
  }
  if {[dict size $near] == 0} {
    error "no placement row within [expr {double($radius) / $dbu}] um of the loop"
  }

  set taken [dict create]
  foreach shape $shapes {
    lassign $shape sx0 sy0 sx1 sy1
    set first [expr {max(0, ($sy0 - $base) / $pitch)}]
    set last [expr {($sy1 - $base + $pitch - 1) / $pitch - 1}]
    for {set index $first} {$index <= $last} {incr index} {
      if {![dict exists $rows_at $index]} {
        continue
      }
      foreach row [dict get $rows_at $index] {
        set row_box [$row getBBox]
        if {$sx1 <= [$row_box xMin] || $sx0 >= [$row_box xMax]} {
          continue
        }
        set x0 [$row_box xMin]
        set width [$row getSpacing]
        set low [expr {max(0, ($sx0 - $x0) / $width)}]
        set high [expr {min([$row getSiteCount] - 1, ($sx1 - $x0 + $width - 1) / $width - 1)}]
        dict lappend taken $row [list $low $high]
      }
    }
  }

  set free 0
  set area 0.0
  dict for {row intervals} $near {
    set site [$row getSite]
    set used [expr {[dict exists $taken $row] ? [merge_intervals [dict get $taken $row]] : {}}]
    set row_free 0
    foreach interval $intervals {
      lassign $interval low high
      incr row_free [expr {$high - $low + 1}]
      foreach span $used {
        lassign $span used_low used_high
        set overlap [expr {min($high, $used_high) - max($low, $used_low) + 1}]
        if {$overlap > 0} {
          incr row_free [expr {-$overlap}]
        }
      }
    }
    incr free $row_free
    set area [expr {$area + double($row_free) * [$site getWidth] * [$site getHeight] / ($dbu * $dbu)}]
  }
  return [list $free [dict size $near] $area]
}

if {[catch check message]} {
  puts "state_loop: $message"
  exit 1
}
