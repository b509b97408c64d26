# Libraries, design loading and saving for every layout stage

set_thread_count $::env(NUM_THREADS)

# Libraries
# Floorplan and placement time the slow corner alone. From the clock tree on,
# the slow and fast corners are loaded together, so that repair sees setup at
# SS and hold at FF in one session.
proc read_libraries {args} {
  if {[llength $args] == 0} {
    foreach lib $::env(LIB_FILES) {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$args
  foreach corner $args {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
}

proc result_path {name} {
  return [file join $::env(RESULTS_DIR) $name]
}

proc report_path {name} {
  return [file join $::env(REPORTS_DIR) $name]
}

# Port budgets count from the clock tree's mean arrival once the tree is
# built, so stages behind it set ::clock_tree_built before loading
proc read_timing_setup {} {
  read_sdc $::env(SDC_FUNC)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::env(SET_RC_TCL)
  set_dont_use $::env(DONT_USE_CELLS)
}

# Port budgets count from the register nearest the mean clock arrival, which
# the constraints pick when they are read. Read with no parasitics, they picked
# a register 17 ps late at FF on the routed layout and hid hold misses on the
# request inputs. Each stage therefore reads them again once its parasitics
# are in place, and then the parasitics again, since a load set after them is
# timed wrongly until they are read.
proc read_constraints_on {parasitics} {
  eval $parasitics
  read_sdc $::env(SDC_FUNC)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  eval $parasitics
}

# Case analysis holds scan_en constant, and the timer then neither reports
# nor repairs the slew on its buffer tree, which sign-off still judges (23
# pins over 320 ps at SS on one layout). The tree is repaired with scan_en
# free, and the constraints are read again after.
proc repair_design_with_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  repair_design
  read_sdc $::env(SDC_FUNC)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Inputs left without a buffer
# Setup repair may take out the port buffer of an input that meets a single
# register, as it did with ring_rst_n on one derivative layout, and sign-off
# wants a buffer or inverter between every input and its logic. Such an
# input gets a buffer again beside its pin. Clock inputs are left to the
# tree builder.
proc buffer_bare_inputs {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] == 0} {
      continue
    }
    set buffered 0
    foreach iterm [$net getITerms] {
      if {[regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]
          || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set buffered 1
      }
    }
    if {$buffered} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER_CELL) -location [list $x $y] \
      -buffer_name port_buffer -net_name port_buffer
    puts "buffer_bare_inputs: [$bterm getName] buffered again"
    incr count
  }
  return $count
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

# Share of SLVT among the placed logic cells, without taps and fill
proc flavour_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $cells $slvt [expr {100.0 * $slvt / max($cells, 1)}]]
}

# Slack at each loaded corner, area and SLVT share, one summary line each
proc report_stage {name} {
  report_design_area
  lassign [flavour_share] cells slvt share
  puts [format "%s: %d cells, %d SLVT (%.1f%%)" $name $cells $slvt $share]
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    puts [format "%s: %s setup slack %.1f TNS %.1f, hold slack %.1f TNS %.1f ps" $name $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    report_checks -corner $corner -path_delay max -group_path_count 20 -format end > [report_path ${name}_${corner}_setup_ends.txt]
    report_checks -corner $corner -path_delay min -group_path_count 20 -format end > [report_path ${name}_${corner}_hold_ends.txt]
    report_checks -corner $corner -path_delay max -group_path_count 5 \
      -fields {fanout capacitance slew} > [report_path ${name}_${corner}_setup_paths.txt]
    report_checks -corner $corner -path_delay min -group_path_count 5 \
      -fields {fanout capacitance slew} > [report_path ${name}_${corner}_hold_paths.txt]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_path ${name}_limits.txt]
}
