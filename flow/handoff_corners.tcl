# Every corner of a hand-off revision in one session, with its parasitics
set design $::env(DESIGN)
set views $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
set corners $::env(HANDOFF_CORNERS)
set libraries [dict create \
  slow [list $::env(SLOW_LIB) {*}$::env(MACRO_SLOW_LIBS)] \
  typ [list $::env(TYP_LIB) {*}$::env(MACRO_TYP_LIBS)] \
  fast [list $::env(FAST_LIB) {*}$::env(MACRO_FAST_LIBS)]]

define_corners {*}$corners
foreach corner $corners {
  foreach lib [dict get $libraries $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $work/$design.odb
foreach corner $corners {
  read_spef -corner $corner $views/${design}_$corner.spef
}

# Slack of each path group at each corner and at every port, as text
proc timing_figures {} {
  set lines {}
  foreach corner $::corners {
    foreach side {max min} {
      # The body runs in the scope of with_output_to_variable, so it gets values, not variables
      with_output_to_variable report [list report_checks -scenes $corner -path_delay $side -format slack_only -digits 4]
      set groups 0
      foreach line [split $report \n] {
        if {[regexp {^(\S.*\S)\s+(-?[0-9.]+)$} $line -> group slack]} {
          lappend lines "$corner $side {$group} $slack"
          incr groups
        }
      }
      if {!$groups} {
        error "no path group in the $side slack report at $corner:\n$report"
      }
    }
  }
  set ports {}
  foreach port [concat [all_inputs] [all_outputs]] {
    lappend ports [get_full_name $port]
  }
  foreach port [lsort $ports] {
    lappend lines [port_slacks $port]
  }
  with_output_to_variable report {
    report_tns -digits 4
    check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  }
  lappend lines [string trim $report]
  return [join $lines \n]
}

proc port_slacks {name} {
  set port [get_ports $name]
  set slacks {}
  foreach side {max min} {
    set slack [get_property $port slack_$side]
    lappend slacks [expr {[string is double -strict $slack] ? [format %.4f $slack] : $slack}]
  }
  return "port {$name} [join $slacks]"
}
