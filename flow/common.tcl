# Libraries and layers shared by every OpenROAD stage
set build $::env(BUILD)
set_thread_count $::env(THREADS)

proc read_libraries {} {
  read_liberty $::env(SLOW_LIB)
  foreach lib $::env(MACRO_SLOW_LIBS) {
    read_liberty $lib
  }
}

proc read_views {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  read_libraries
}

proc load_stage {odb} {
  read_libraries
  read_db $::env(BUILD)/$odb
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Signal layers and their global-route headroom
# Clock nets keep to Metal4 and Metal5, which have a quarter of the
# resistance of Metal2 and Metal3. The platform's clock estimate averages
# every layer, so it is replaced by the mean of those two layers.
proc routing_layers {} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
  set_wire_rc -clock -resistance 6.6E-04 -capacitance 1.26E-04

  # Signal capacitance as extracted at the slow corner
  # The platform's figures leave out most coupling. On the routed nets of
  # run 10's failing paths, extraction gave 0.23, 0.19 and 0.22 fF/um on
  # Metal3 to Metal5 against 0.18, 0.17 and 0.09 estimated, so global-route
  # repair saw -0.19 ns where sign-off read -1.07 ns. With these figures the
  # same database reads -1.02 ns before repair.
  set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 2.20E-04
  set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.86E-04
  set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 2.20E-04
  set_wire_rc -signal -resistance 2.07259E-03 -capacitance 2.05E-04
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
}

# Limits of the repair stages
# Liberty allows 2.5 ns of slew, which let the smallest gates drive long
# wires at over a nanosecond a stage. Repair keeps every net to less. The
# timing-driven placer leaves this out, because its repair passes then took
# over ten times as long.
proc repair_limits {} {
  set_max_transition $::env(REPAIR_MAX_SLEW) [current_design]

  # State loop reserve
  # The specification keeps 1.0 ns of setup slack at the slow corner on the
  # loop into port B of the state macros, for the first change after freeze.
  # Repair sees the loop's logic STATE_LOOP_DERATE times slower, which on
  # run 10's clock tree added 1.1 ns to the loop's worst path. Sign-off and
  # the reports time it as it is.
  set port_b {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name==$::env(STATE_MASTER)"] -filter "direction==input"] {
    if {[regexp {^B_} [get_property $pin lib_pin_name]] && ![regexp {CLK} [get_property $pin lib_pin_name]]} {
      lappend port_b $pin
    }
  }
  if {[llength $port_b] == 0} {
    error "no port B pins of $::env(STATE_MASTER)"
  }
  set loop {}
  foreach cell [get_fanin -to $port_b -flat -only_cells] {
    if {![regexp {dfrbp|slgcp|dllrq|RM_IHPSG13} [get_property $cell ref_name]]} {
      lappend loop $cell
    }
  }
  set_timing_derate -late -cell_delay $::env(STATE_LOOP_DERATE) $loop
  puts "state loop: [llength $loop] cells derated by $::env(STATE_LOOP_DERATE)"
}

# Constraints, held to match every name and reach every endpoint
proc read_constraints {sdc} {
  read_sdc $sdc
  set problems [with_output_to_variable report {
    check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  }]
  if {[string trim $report] ne ""} {
    puts $report
    error "check_setup found problems with $sdc"
  }
}

