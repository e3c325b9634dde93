# Core clock insertion delay and skew over every sink at one corner
set_thread_count $::env(THREADS)
set corner $::env(CORNER)
set clock_name clk

# Views and parasitics of this corner alone
read_liberty $::env(CELL_LIB)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# Sinks are register and SRAM clock pins; clock gates only pass the clock on
set sinks {}
foreach pin [all_registers -clock $clock_name -clock_pins] {
  if {[[[$pin instance] cell] name] ni $::env(CLOCK_GATES)} {
    lappend sinks $pin
  }
}
foreach inst [get_cells -filter "ref_name=~RM_IHPSG13_*"] {
  foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
    if {[regexp {^[AB]_CLK$} [get_property $pin lib_pin_name]]} {
      lappend sinks $pin
    }
  }
}
set sinks [lsort -unique $sinks]

# Rising arrival of the core clock at each sink
sta::find_timing
set registers {}
set macros {}
set missing 0
foreach pin $sinks {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    puts "no clock at [get_full_name $pin]"
    incr missing
    continue
  }
  set arrival [expr {[sta::time_sta_ui [$path arrival]]}]
  set name [get_full_name $pin]
  if {[string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} {
    lappend macros [list $arrival $name]
  } else {
    lappend registers [list $arrival $name]
  }
}

# Figures against the specification's limits
set all [lsort -real -index 0 [concat $registers $macros]]
if {$missing || [llength $registers] == 0 || [llength $macros] == 0} {
  puts "FAIL $corner: $missing sinks without the clock, [llength $registers] registers, [llength $macros] macro pins"
  exit 1
}
set earliest [lindex $all 0]
set latest [lindex $all end]
set insertion [lindex $latest 0]
set skew [expr {$insertion - [lindex $earliest 0]}]
set sum 0.0
foreach entry $registers {
  set sum [expr {$sum + [lindex $entry 0]}]
}
set mean [expr {$sum / [llength $registers]}]
set first_macro [lindex [lsort -real -index 0 $macros] 0]
set lead [expr {$mean - [lindex $first_macro 0]}]
puts [format "%s: %d register and %d macro clock pins" $corner [llength $registers] [llength $macros]]
puts [format "  earliest %.3f ns at %s" {*}$earliest]
puts [format "  latest   %.3f ns at %s" {*}$latest]
puts [format "  register mean %.3f ns, earliest macro pin %.3f ns at %s" $mean {*}$first_macro]
puts [format "  insertion %.3f ns (limit %.1f), skew %.3f ns (limit %.1f), macro lead %.3f ns (limit %.1f)" \
  $insertion $::env(INSERTION_LIMIT) $skew $::env(SKEW_LIMIT) $lead $::env(LEAD_LIMIT)]

set failed 0
if {$insertion > $::env(INSERTION_LIMIT)} {
  incr failed
}
if {$skew > $::env(SKEW_LIMIT)} {
  incr failed
}
if {$lead >= $::env(LEAD_LIMIT)} {
  incr failed
}
if {$failed} {
  puts "FAIL $corner"
  exit 1
}
puts "PASS $corner"
