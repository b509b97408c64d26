# Kloof-KVP clock tree stage

source [file join [file dirname [info script]] setup.tcl]
read_libraries slow fast
source [file join [file dirname [info script]] clocks.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] regions.tcl]
load_stage 2_place

# Clock wires are estimated on M5, where the tree's upper levels run. The
# kit's mean clock wire is far more resistive than any layer the tree uses.
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# The tree builder would put the macros on a tree of their own, clocked well
# apart from the registers around them.
set sram_clocks [detach_macro_clocks]

# Trees for clk and ring_clk
# Clock gates stay where placement put them, beside the logic of their
# enables, while the trees are built. The tree builder would move each to its
# registers, which took a lane's request gate 130 um from the input port
# behind its enable.
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend gates $inst
  }
}
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_skew $::env(CTS_MAX_SKEW) -apply_ndr none
foreach inst $gates {
  $inst setPlacementStatus PLACED
}

# A derivative block may order its scan chains by leaf before the SRAM
# clock pins go on the tree
set scan_chains_first 0
if {$::env(BLOCK_FLOW_DIR) ne ""} {
  source [file join $::env(BLOCK_FLOW_DIR) clock.tcl]
}
set domains [dict create clk $::env(SCAN_CHAINS_CLK) ring_clk $::env(SCAN_CHAINS_RING_CLK)]
if {$scan_chains_first} {
  scan_reorder_by_leaf $domains [report_path scan_chains.txt]
}

# SRAM clock pins on the register tree
attach_macro_clocks $sram_clocks $::env(CTS_MACRO_BUFFER) $::env(CTS_MACRO_DRIVER_DISTANCE)

# Scan chains by clock leaf, ahead of hold repair
if {!$scan_chains_first} {
  scan_reorder_by_leaf $domains [report_path scan_chains.txt]
}

# Port budgets follow the tree
set ::clock_tree_built 1
read_constraints_on {estimate_parasitics -placement}
report_clock_trees [report_path 3_cts_tree.txt]

# Setup and hold repair at both corners
# The kit's hold buffers are barred from synthesis with the other small cells,
# and are freed here for hold repair alone. They give about twice the delay
# of a BUFx2 in less area, which matters beside the SRAM pins.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_dont_use $::env(HOLD_BUFFER_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_BUFFER_CELLS)
detailed_placement
check_placement -verbose

save_stage 3_cts

# Reports
estimate_parasitics -placement
report_stage 3_cts
report_region_densities $::env(MACRO_HALO_UM) $::env(REGION_DENSITY_LIMIT)
