# Kloof-KVP timing ECO on the routed layout

source [file join [file dirname [info script]] setup.tcl]
read_libraries slow fast
source [file join [file dirname [info script]] regions.tcl]
source [file join [file dirname [info script]] clocks.tcl]
set ::clock_tree_built 1
load_stage 5_final

proc extract_corners {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef [result_path $name.spef]
  read_constraints_on [list foreach corner {slow fast} "read_spef -corner \$corner [result_path $name.spef]"]
}

# Each net as its pins, their cells and places, so that a net whose wiring
# no longer fits can be found after the edits
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

extract_corners 6_eco_before
report_stage 6_eco_before

# Misses and thin margins left on the extracted layout
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
unset_case_analysis [get_ports scan_en]
set limit_faults [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count]}]
read_constraints_on [list foreach corner {slow fast} "read_spef -corner \$corner [result_path 6_eco_before.spef]"]
puts [format "eco: setup slack %.1f ps, hold slack %.1f ps, %d slew, load or fanout faults" \
  $setup_slack $hold_slack $limit_faults]

set sram_targets $::env(SRAM_CLOCK_TARGETS)
if {$sram_targets eq "" && $setup_slack >= $::env(ECO_SETUP_MARGIN) && $hold_slack >= $::env(ECO_HOLD_MARGIN)
    && $limit_faults == 0} {
  puts "eco: nothing to repair"
} else {
  set before [net_signatures]
  remove_fillers
  global_route -start_incremental

  # SRAM clock buffers sized to their targets, where the clock stage hung
  # them by target
  if {$sram_targets ne ""} {
    trim_sram_clock_buffers [read_sram_clock_targets $sram_targets] $::env(SRAM_CLOCK_TRIM_CELLS)
  }

  # Repairs on extracted parasitics
  repair_design_with_scan_enable
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)

  # Setup is repaired first, so hold repair keeps a setup margin: a hold
  # buffer on a path that lands on a setup endpoint would otherwise take that
  # endpoint below it.
  unset_dont_use $::env(HOLD_BUFFER_CELLS)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_HOLD_SETUP_MARGIN)
  set_dont_use $::env(HOLD_BUFFER_CELLS)
  buffer_bare_inputs

  set after [net_signatures]
  set touched {}
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend touched $name
    }
  }

  # New and resized cells are legalized among the standing ones, which move
  # only where they must give way
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set moved [$inst getName] [$inst getLocation]
    }
  }
  detailed_placement
  check_placement -verbose
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $moved $name] && [dict get $moved $name] ne [$inst getLocation]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend touched [$net getName]
        }
      }
    }
  }

  # Wires of the touched nets go, and the router lays them again
  set block [ord::get_db_block]
  set touched [lsort -unique $touched]
  foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $touched] nets to route again"
  global_route -end_incremental
  detailed_route -output_drc [report_path 6_eco_drc.rpt] -verbose 1

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}

save_stage 6_eco

# Routed timing after the ECO
extract_corners 6_eco
report_stage 6_eco
report_region_densities $::env(MACRO_HALO_UM) $::env(ROUTED_DENSITY_LIMIT)
