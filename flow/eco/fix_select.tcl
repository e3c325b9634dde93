# Pins and nets that the repair of a routed change edits, seen from one corner and mode
# The lists of the base's fix come first: hold misses at the fast corner with
# the setup slack at their pins, and SRAM inputs near their slew limit. At the
# slow corner, every net with a load pin over ECO_FIX_SLEW is listed as well,
# with its worst slew. On run 17 a net of the change that a cell of the base
# drives over 227 um reached 3.028 ns, against a limit of 2.507 ns, once it
# was routed and had taken a diode.
source flow/route_fix_select.tcl

if {$corner eq "slow" && $mode eq "func"} {
  set worst {}
  foreach pin [get_pins -of_objects [get_cells *] -filter "direction==input"] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $::env(ECO_FIX_SLEW)} continue
    # The clock tree stays as it is
    if {[llength [get_property $pin clocks]] > 0} continue
    set net [get_nets -of_objects $pin]
    if {$net eq ""} continue
    set name [get_full_name $net]
    if {![dict exists $worst $name] || $slew > [dict get $worst $name]} {
      dict set worst $name $slew
    }
  }
  set handle [open $back/reports/fix_nets_slow.txt w]
  dict for {name slew} $worst {
    puts $handle [format "net %s %.4f" $name $slew]
  }
  close $handle
  puts "$mode $corner: [dict size $worst] nets with a load over $::env(ECO_FIX_SLEW) ns of slew"
}
