# Kloof-KVP four-lane derivative, on its own outline at both grades

DESIGN_NAME = kloof_kvp4
LANES = 4
RTL_FILES = $(CORE_RTL_FILES) rtl/kloof_kvp4.sv
# The wrapper sets LANES on the core
TOP_PARAMETERS =

GRADES = kloof_kvp4_1g5 kloof_kvp4
LAYOUT_GRADE = kloof_kvp4_1g5
SDC_SHIFT = constraints/kloof_kvp4.shift.sdc
SDC_FILES = $(foreach grade,$(GRADES),$(call grade_sdc,$(grade),func)) $(SDC_SHIFT) constraints/kloof_kvp.common.sdc

# Build folders
BLOCK_BUILD_DIR = build/$(BLOCK)
SYNTH_DIR = $(BLOCK_BUILD_DIR)/synth
PNR_DIR = $(BLOCK_BUILD_DIR)/pnr
VIEWS_DIR = $(BLOCK_BUILD_DIR)/views
CHECKS_DIR = $(BLOCK_BUILD_DIR)/checks

# Outline
# The utilization rule gave this die for the frozen netlist (run synth-3:
# 7,228.6 um2 of cells with scan flops, 16 SRAMs with halos), and later
# layouts keep it
DIE_WIDTH = 220.860
DIE_HEIGHT = 184.140

# Floorplan
# The derivative's own tiers, regions and clock settings
BLOCK_FLOW_DIR = flow/$(BLOCK)

# Two tiers of four pairs leave a west strip of about 8 um with 4.5 um
# channels, too little for four lanes' ingress. Channels of 4.2 um widen it
# to about 9.2 um and still hold the fullest channel under 75% after routing.
MACRO_CHANNEL = 4.2
MIN_MACRO_CHANNEL = 4.2

# Bad cases of the floorplan check, without those of the split way, which
# this floorplan does not have
FLOORPLAN_CASES = $(filter-out %_split_column.tcl %_single_facing_east.tcl,$(wildcard tests/cases/floorplan_*.tcl))

# Drop-in for release 4.0: the abstract is held to the one that release
# 4.0's commit builds with its own Makefile
PREVIOUS_RELEASE = fdffddd
PREVIOUS_TARGET = BLOCK=kloof_kvp4 views
PREVIOUS_VIEWS_LEF = build/kloof_kvp4/views/kloof_kvp4.lef

# Bad cases of the clock check: the derivative's frame counter, and replica
# 1's way-0 bank 0, whose write gate's net leads to 12 port registers
CLOCK_CASE_REGISTER = u_kvp.frame_cycle[0]$$_SDFF_PP0_
CLOCK_CASE_SRAM = u_kvp.g_rep[1].u_way0.u_bank0.u_macro
