# Kloof-KVP block settings, shared by synthesis, layout and sign-off runs

# Blocks
# Release 3.0's five-lane block is the default. BLOCK=kloof_kvp4 selects the
# four-lane derivative, whose settings in flow/kloof_kvp4/config.mk take the
# place of those below. Derivative tops are wrappers that the five-lane block
# does not read.
BLOCKS = kloof_kvp kloof_kvp4
BLOCK ?= kloof_kvp
DERIVATIVE_TOPS = $(foreach block,$(filter-out kloof_kvp,$(BLOCKS)),rtl/$(block).sv)

# Design
DESIGN_NAME ?= kloof_kvp
LANES ?= 5
CORE_RTL_FILES = rtl/kloof_pkg.sv $(filter-out rtl/kloof_pkg.sv $(DERIVATIVE_TOPS),$(sort $(wildcard rtl/*.sv)))
RTL_FILES ?= $(CORE_RTL_FILES)
# Parameters that synthesis sets on the top
TOP_PARAMETERS ?= LANES=$(LANES)

# Grades
# One layout serves both grades. It is synthesized, placed, routed and
# repaired at the faster one, and signed off at each.
GRADES = kloof_kvp_1g5 kloof_kvp
LAYOUT_GRADE = kloof_kvp_1g5

# Clocks in ps, as in the constraints
CLK_PERIOD_PS = 666.7
RING_CLK_PERIOD_PS = 4000.0
SHIFT_PERIOD_PS = 10000.0

# Constraints by grade and mode
# Each grade's functional file sets its period and reads the common source.
# The shift mode is the same at both grades.
# $(call grade_sdc,grade,mode)
grade_sdc = $(if $(filter shift,$(2)),$(SDC_SHIFT),constraints/$(1).$(2).sdc)
SDC_FUNC = $(call grade_sdc,$(LAYOUT_GRADE),func)
SDC_SHIFT = constraints/kloof_kvp.shift.sdc
SDC_FILES = $(foreach grade,$(GRADES),$(call grade_sdc,$(grade),func)) $(SDC_SHIFT) constraints/kloof_kvp.common.sdc
SDC_FILE = $(SDC_FUNC)

# Threads, pinned so that runs repeat exactly
NUM_THREADS ?= 8

# Kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
KIT_LEF_DIR = $(PLATFORM_DIR)/lef
KIT_CELL_GROUPS = AO INVBUF OA SEQ SIMPLE

# Liberty by flavour and corner. LVT is the main flavour. SLVT is left to
# timing repair, which may take it for at most 28% of the cells.
kit_libs = $(foreach group,$(KIT_CELL_GROUPS),$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(1)_$(2)_nldm_*.lib*))
LVT_SS_LIB_FILES = $(call kit_libs,LVT,SS)
LVT_TT_LIB_FILES = $(call kit_libs,LVT,TT)
LVT_FF_LIB_FILES = $(call kit_libs,LVT,FF)
SLVT_SS_LIB_FILES = $(call kit_libs,SLVT,SS)
SLVT_TT_LIB_FILES = $(call kit_libs,SLVT,TT)
SLVT_FF_LIB_FILES = $(call kit_libs,SLVT,FF)

# The SRAM has one typical view, which every corner reads
MACRO_NAME = fakeram_256x128
MACRO_LIB_FILES = $(KIT_LIB_DIR)/$(MACRO_NAME).lib
MACRO_LEF_FILES = $(KIT_LEF_DIR)/$(MACRO_NAME).lef

SYNTH_LIB_FILES = $(LVT_SS_LIB_FILES)
ADDITIONAL_LIBS = $(MACRO_LIB_FILES)
SLOW_LIB_FILES = $(LVT_SS_LIB_FILES) $(SLVT_SS_LIB_FILES) $(MACRO_LIB_FILES)
TYPICAL_LIB_FILES = $(LVT_TT_LIB_FILES) $(SLVT_TT_LIB_FILES) $(MACRO_LIB_FILES)
FAST_LIB_FILES = $(LVT_FF_LIB_FILES) $(SLVT_FF_LIB_FILES) $(MACRO_LIB_FILES)
LIB_FILES = $(SLOW_LIB_FILES)

# LEF: the technology cut to M7 at build time, then cells and the SRAM
TECH_LEF = build/kit/tech7.lef
SC_LEF = $(KIT_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
ADDITIONAL_LEFS = $(MACRO_LEF_FILES)

# Cells kept out of the netlist. Small xp and x1p cells crowd the pins, as in
# the kit's own flow settings. Flops must have a scan twin (DFFHQN to SDFH), so
# DFFHQx4, the set-reset flop and the latches are barred, and scan flops come
# only from scan insertion.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQNx1_ASAP7* DHLx*_ASAP7* DLLx*_ASAP7* SDF*_ASAP7*

# Scan chains by clock domain. The constraints time each chain's scan_in and
# scan_out bits against the clock of its registers. Of the splits of 16
# chains, 14 clk and 2 ring_clk chains give the shortest longest chain.
SCAN_CHAINS = 16
SCAN_CHAINS_CLK = 0 1 2 3 4 5 6 7 8 9 10 11 12 13
SCAN_CHAINS_RING_CLK = 14 15

# Outline
# The utilization rule sized the die for release 1.0's frozen netlist. Later
# releases keep that outline, so that the block stays a drop-in, and the
# floorplan reports the utilization that it gives.
CORE_UTILIZATION = 58
CORE_ASPECT_RATIO = 1.2
DIE_WIDTH = 245.646
DIE_HEIGHT = 204.930
KEEP_OUT_WIDTH_SHARE = 0.20
KEEP_OUT_HEIGHT_SHARE = 0.25
MACRO_HALO_UM = 1.0

# Routing layers
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7

# Build folders
SYNTH_DIR ?= build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN_NAME).v

# Settings of a derivative block
ifneq ($(BLOCK),kloof_kvp)
include flow/$(BLOCK)/config.mk
endif
