# Worst setup paths on extracted or estimated parasitics, stage by stage
source [file join [file dirname [info script]] .. common.tcl]

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

# Libraries and database
foreach lib [required CORRELATION_LIBS] {
  read_liberty $lib
}
read_db [required CORRELATION_ODB]
set output [required CORRELATION_OUT]
set ::clock_tree_built 1

# Parasitics
# The routed side reads the SPEF as sign-off does. The estimate uses the
# platform's per-layer values and the flow's clock override, unless
# CORRELATION_RC names a file of set_layer_rc and set_wire_rc lines to try.
set extracted [expr {[info exists ::env(CORRELATION_SPEF)] && $::env(CORRELATION_SPEF) ne ""}]
if {!$extracted} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  routing_layers
  if {[info exists ::env(CORRELATION_RC)] && $::env(CORRELATION_RC) ne ""} {
    source $::env(CORRELATION_RC)
  }
}
read_sdc [required CORRELATION_SDC]
if {$extracted} {
  read_spef $::env(CORRELATION_SPEF)
  report_parasitic_annotation
} else {
  if {[info exists ::env(CORRELATION_GUIDES)] && $::env(CORRELATION_GUIDES) ne ""} {
    read_guides $::env(CORRELATION_GUIDES)
  }
  if {[info exists ::env(CORRELATION_ESTIMATE_SPEF)] && $::env(CORRELATION_ESTIMATE_SPEF) ne ""} {
    estimate_parasitics -global_routing -spef_file $::env(CORRELATION_ESTIMATE_SPEF)
  } else {
    estimate_parasitics -global_routing
  }
}
set_cmd_units -time ns -capacitance fF -resistance kohm
puts [format "worst setup slack %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
report_tns -digits 3
puts "failing setup endpoints [sta::endpoint_violation_count max]"

# Paths as JSON
# The routed side reports the worst paths. The estimate reports each of them
# again through the same pins and transitions, one path a line of
# CORRELATION_PATHS (a list of pins, then a list of ^ and v).
set fields {capacitance slew fanout net}
if {$extracted} {
  report_checks -path_delay max -group_path_count [required CORRELATION_COUNT] -endpoint_path_count 1 \
    -sort_by_slack -format json -fields $fields > $output.paths.json
  report_checks -path_delay max -group_path_count [required CORRELATION_COUNT] -endpoint_path_count 1 \
    -sort_by_slack -format full_clock_expanded -fields $fields -digits 4 > $output.paths.rpt
} else {
  set handle [open [required CORRELATION_PATHS]]
  set wanted [split [string trim [read $handle]] \n]
  close $handle
  file delete $output.paths.json $output.paths.rpt
  foreach line $wanted {
    lassign $line pins transitions
    set arguments {}
    set last [expr {[llength $pins] - 1}]
    for {set at 0} {$at <= $last} {incr at} {
      set name [lindex $pins $at]
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set pin [get_ports -quiet $name]
      }
      if {$pin eq ""} {
        error "pin $name not found"
      }
      set edge [expr {[lindex $transitions $at] eq "^" ? "rise" : "fall"}]
      set option [expr {$at == 0 ? "from" : $at == $last ? "to" : "through"}]
      lappend arguments -${edge}_$option $pin
    }
    if {[llength [find_timing_paths -path_delay max {*}$arguments]] != 1} {
      error "path to [lindex $pins end] not found on the estimate"
    }
    report_checks -path_delay max {*}$arguments -format json -fields $fields >> $output.paths.json
    report_checks -path_delay max {*}$arguments -format full_clock_expanded -fields $fields -digits 4 >> $output.paths.rpt
  }
}

# Loads of every net named in CORRELATION_NETS
if {[info exists ::env(CORRELATION_NETS)] && $::env(CORRELATION_NETS) ne ""} {
  set handle [open $::env(CORRELATION_NETS)]
  set names [split [string trim [read $handle]] \n]
  close $handle
  set report [open $output.nets.txt w]
  foreach name $names {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      error "net $name not found"
    }
    puts $report "net $name"
    with_output_to_variable text { report_net -digits 5 $net }
    puts $report $text
  }
  close $report
}
# Every endpoint within CORRELATION_SLACK of failing, with its slack
if {[info exists ::env(CORRELATION_SLACK)] && $::env(CORRELATION_SLACK) ne ""} {
  set report [open $output.endpoints.tsv w]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                      -slack_max $::env(CORRELATION_SLACK)] {
    puts $report [format "%s\t%.4f" [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]]
  }
  close $report
}
puts "wrote $output.paths.json"
