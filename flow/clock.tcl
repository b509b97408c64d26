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

# SRAM clock gates off the tree
# The tree builder would put the SRAM gates on a tree of their own, clocked
# well apart from the registers around them.
set sram_clocks [detach_sram_gate_clocks]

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

# A derivative block's own changes to the trees
if {$::env(BLOCK_FLOW_DIR) ne ""} {
  source [file join $::env(BLOCK_FLOW_DIR) clock.tcl]
}

# Scan chains by clock leaf, ahead of hold repair
# The first flop of a chain captures from scan_in, so it is a port register.
# The chains are ordered before the SRAM clock gates are hung, so that the
# SRAM clock rule sees each chain head where it finally stands. Ordered
# after, chain heads landed behind write gates whose nets the SRAM gates
# hang on (one on the derivative, six SRAMs' on the five-lane block).
set domains [dict create clk $::env(SCAN_CHAINS_CLK) ring_clk $::env(SCAN_CHAINS_RING_CLK)]
scan_reorder_by_leaf $domains [report_path scan_chains.txt]

# SRAM clock gates on the register tree
attach_sram_gate_clocks $sram_clocks $::env(CTS_MACRO_BUFFER) $::env(CTS_MACRO_DRIVER_DISTANCE)

# Port budgets follow the tree
set ::clock_tree_built 1
read_constraints_on {estimate_parasitics -placement}

# SRAM clock gates hung again by target arrival, where asked
# The targets are the last release's arrivals and slews at the SRAM clock
# pins, which a drop-in block must keep.
if {$::env(SRAM_CLOCK_TARGETS) ne ""} {
  hang_sram_gates_by_target $sram_clocks [read_sram_clock_targets $::env(SRAM_CLOCK_TARGETS)] \
    $::env(SRAM_CLOCK_TARGET_CELLS) 4 60 8
}
report_clock_trees [report_path 3_cts_tree.txt]

# Setup and hold repair at both corners
# The kit's hold buffers are barred from synthesis with the other small cells,
# and are freed here for hold repair alone. They give about twice the delay
# of a BUFx2 in less area, which matters beside the SRAM pins.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_dont_use $::env(HOLD_BUFFER_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_BUFFER_CELLS)
buffer_bare_inputs
detailed_placement
check_placement -verbose

save_stage 3_cts

# Reports
estimate_parasitics -placement
report_stage 3_cts
report_region_densities $::env(MACRO_HALO_UM) $::env(REGION_DENSITY_LIMIT)
