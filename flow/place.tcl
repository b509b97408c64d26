# Kloof-KVP placement stage

source [file join [file dirname [info script]] setup.tcl]
read_libraries
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] regions.tcl]
source [file join [file dirname [info script]] spares.tcl]
load_stage 1_floorplan

set halo $::env(MACRO_HALO_UM)
set density $::env(PLACE_DENSITY)
set density_limit $::env(REGION_DENSITY_LIMIT)

# Region budget from the unit areas, scan flops counted
report_region_budget $halo $density_limit

# Scan chains
# A first placement by wire length gives the flops their places and the
# chains follow them. The timed placement below starts over with the chains.
# Chains run along stripes 40 rows high.
global_placement -density $density
set domains [dict create clk $::env(SCAN_CHAINS_CLK) ring_clk $::env(SCAN_CHAINS_RING_CLK)]
set resets [dict create rst_n 0 ring_rst_n 0]
scan_stitch $domains $resets 10.8 [report_path scan_chains.txt]

# Global placement
# The floorplan holds region densities after global placement, so that
# layout is kept for the floorplan check.
global_placement -timing_driven -density $density
lift_south_port_cells $halo
gates_to_registers

# Spare plan, with each check unit's results at its share
set spare_plan [plan_spares $halo]
set result_registers [check_results_to_shares $spare_plan]

if {[report_region_densities $halo $density_limit] >= $density_limit} {
  puts "place: a region is over the density limit after global placement"
}
write_def [result_path 2_1_global.def]

# Spare cells
# They come after global placement, so that their clusters follow the
# registers of their units, and are fixed once the legalizer has placed them,
# with the check units' results beside their shares.
set spares [insert_spares $spare_plan]
detailed_placement
fix_in_place $spares "spare cells"
fix_in_place $result_registers "check result registers"

# Port buffers, repair and legal placement
estimate_parasitics -placement
buffer_ports
lift_south_port_cells $halo
repair_design_with_scan_enable
detailed_placement
improve_placement

# Setup repair on placement parasitics, ahead of the clock tree
estimate_parasitics -placement
repair_timing -setup
buffer_bare_inputs
detailed_placement
check_placement -verbose

save_stage 2_place

# Slow-corner timing with ideal clocks
estimate_parasitics -placement
report_design_area
report_region_densities $halo $density_limit
report_wns
report_tns
report_checks -path_delay max -group_path_count 50 -format end > [report_path place_endpoints.txt]
report_checks -path_delay max -path_group clk -group_path_count 10 \
  -fields {fanout capacitance slew} > [report_path place_paths.txt]
