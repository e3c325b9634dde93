# A delivered SDC read alone gives the slack of the mode's own SDC
source flow/handoff_corners.tcl
set mode $::env(HANDOFF_MODE)
set sdc $views/$mode.sdc

# A rejected file is moved aside, so that no folder holds it as a view
proc reject {sdc message} {
  file rename -force $sdc $sdc.rejected
  error "$sdc.rejected: $message"
}

# Nothing sourced, no helper called
set handle [open $sdc]
set text [read $handle]
close $handle
foreach pattern {{(^|\n|\[)\s*source\s} {mean_arrival} {::env} {/opt/}} {
  if {[regexp -- $pattern $text found]} {
    reject $sdc "still holds '[string trim $found]'"
  }
}
read_sdc $sdc

# Same slack by group, corner and port
set handle [open $work/${mode}_figures.txt]
set expected [split [string trimright [read $handle] \n] \n]
close $handle
set found [split [timing_figures] \n]
set differences 0
foreach want $expected got $found {
  if {$want ne $got} {
    puts "expected: $want"
    puts "found:    $got"
    incr differences
  }
}
if {$differences || [llength $expected] < 10} {
  reject $sdc "gives other timing than $::env(HANDOFF_SDC_$mode) in $differences lines"
}
puts "$sdc: [llength $expected] figures as with the mode's own SDC"
