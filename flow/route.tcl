# Kloof-KVP routing stage

source [file join [file dirname [info script]] setup.tcl]
read_libraries slow fast
source [file join [file dirname [info script]] regions.tcl]
source [file join [file dirname [info script]] clocks.tcl]
source [file join [file dirname [info script]] spares.tcl]
set ::clock_tree_built 1
load_stage 3_cts

# Each check unit's leaf for its spare flops, within reach of its share
if {[share_leaves $::env(SPARE_LEAF_REACH) [lindex $::env(CTS_BUFFERS) 0]] > 0} {
  detailed_placement
  check_placement -verbose
}

# Global routing
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -congestion_iterations 100 -congestion_report_file [report_path 4_route_congestion.rpt] -verbose

# Antennas
# The kit's LEF carries no antenna rules and no diode cell, so the check
# finds nothing to repair. It still runs, to fail loudly if rules appear.
set antennas [check_antennas -report_file [report_path 4_route_antennas.txt]]
if {$antennas > 0} {
  error "route: $antennas antenna violations, and the kit has no diode cell"
}

# Setup and hold repair on global-route parasitics
read_constraints_on {estimate_parasitics -global_routing}
report_stage 4_global
global_route -start_incremental
repair_design_with_scan_enable
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_dont_use $::env(HOLD_BUFFER_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_BUFFER_CELLS)
buffer_bare_inputs
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file [report_path 4_route_congestion_repaired.rpt]

estimate_parasitics -global_routing
report_stage 4_repaired
write_guides [result_path 4_route.guide]

# Detailed routing takes most of the run, so it starts only on a global route
# whose setup slack is within reach of the later repairs
set slack [worst_slack -max -corner slow]
if {$slack < $::env(ROUTE_SLACK_FLOOR)} {
  error [format "route: setup slack %.1f ps at global route, under the floor of %s ps" $slack $::env(ROUTE_SLACK_FLOOR)]
}

# Detailed routing
detailed_route -output_drc [report_path 4_route_drc.rpt] -verbose 1
save_stage 4_route

# Fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
save_stage 5_final

# Routed timing at both corners
# The kit has one set of extraction rules, which serves both corners.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [result_path 5_final.spef]
read_constraints_on {
  foreach corner {slow fast} {
    read_spef -corner $corner [result_path 5_final.spef]
  }
}
report_stage 5_final
report_region_densities $::env(MACRO_HALO_UM) $::env(ROUTED_DENSITY_LIMIT)
