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
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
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

