# Libraries, design loading and saving for every layout stage

set_thread_count $::env(NUM_THREADS)

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

proc result_path {name} {
  return [file join $::env(RESULTS_DIR) $name]
}

proc report_path {name} {
  return [file join $::env(REPORTS_DIR) $name]
}

proc read_timing_setup {} {
  read_sdc $::env(SDC_FUNC)
  source $::env(SET_RC_TCL)
  set_dont_use $::env(DONT_USE_CELLS)
}

proc set_layers {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

proc load_netlist {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_verilog $::env(SYNTH_NETLIST)
  link_design $::env(DESIGN_NAME)
}

proc load_stage {name} {
  read_db [result_path $name.odb]
  read_timing_setup
  set_layers
}

proc save_stage {name} {
  write_db [result_path $name.odb]
  write_def [result_path $name.def]
}
