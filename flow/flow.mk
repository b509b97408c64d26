# Layout stages of Kloof-KVP, from the cut metal stack to the GDS and the hand-off views

.PHONY: kit floorplan place cts route eco views gds test-stream-gds check-floorplan test-check-floorplan report-spares test-report-spares picture

PNR_DIR ?= build/pnr
PNR_NETLIST ?= $(SYNTH_NETLIST)
PNR_REPORTS = $(PNR_DIR)/reports
KIT_DIR = build/kit

# Run-time kit
# The technology LEF, the kit's RC and track scripts and its extraction
# rules, cut to M7
KIT_FILES = $(KIT_DIR)/tech7.lef $(KIT_DIR)/setRC.tcl $(KIT_DIR)/make_tracks.tcl $(KIT_DIR)/rcx_patterns.rules
SET_RC_TCL = $(KIT_DIR)/setRC.tcl
MAKE_TRACKS = $(KIT_DIR)/make_tracks.tcl
RCX_RULES = $(KIT_DIR)/rcx_patterns.rules

$(KIT_FILES) &: scripts/cut_metal_stack.tcl $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(PLATFORM_DIR)/rcx_patterns.rules | build
	tclsh scripts/cut_metal_stack.tcl $(MAX_ROUTING_LAYER) $(PLATFORM_DIR) $(KIT_DIR)

kit: $(KIT_FILES)

# Floorplan settings
# Channel, west strip and band limits are the floorplan's own margins.
CORE_MARGIN = 0.54
MACRO_CHANNEL ?= 4.5
MIN_MACRO_CHANNEL ?= 3.8
MIN_WEST_STRIP = 5.4
MIN_BAND_HEIGHT = 5.4
TAP_CELL_NAME = TAPCELL_ASAP7_75t_L
TAP_DISTANCE = 25

# Placement settings
MIN_CLK_ROUTING_LAYER = M4
PLACE_DENSITY = 0.60
REGION_DENSITY_LIMIT = 65
ROUTED_DENSITY_LIMIT = 75

# Clock tree settings
# The skew bound keeps the tree from spending skew on timing. Hold into the
# SRAMs asks for about 50 ps at FF, so repair keeps a margin at every corner.
CTS_BUFFERS = BUFx12_ASAP7_75t_L
CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
CTS_MACRO_BUFFER = BUFx4_ASAP7_75t_L
# An SRAM clock pin farther than this from its write gate, in um along x and
# y, is driven through a buffer of its own beside the gate, so that its long
# wire stays off the tree's net
CTS_MACRO_DRIVER_DISTANCE = 40
CTS_MAX_SKEW = 20
SETUP_MARGIN = 10
HOLD_MARGIN = 10
HOLD_BUFFER_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
PORT_BUFFER_CELL = BUFx2_ASAP7_75t_L

# A derivative block's own floorplan, region and clock settings
BLOCK_FLOW_DIR ?=

PNR_ENV = NUM_THREADS=$(NUM_THREADS) DESIGN_NAME=$(DESIGN_NAME) LANES=$(LANES) BLOCK_FLOW_DIR=$(BLOCK_FLOW_DIR) \
  RESULTS_DIR=$(PNR_DIR) REPORTS_DIR=$(PNR_REPORTS) \
  SYNTH_NETLIST=$(PNR_NETLIST) SDC_FUNC=$(SDC_FUNC) \
  TECH_LEF=$(TECH_LEF) SC_LEF='$(SC_LEF)' ADDITIONAL_LEFS='$(ADDITIONAL_LEFS)' LIB_FILES='$(LIB_FILES)' \
  SLOW_LIB_FILES='$(SLOW_LIB_FILES)' FAST_LIB_FILES='$(FAST_LIB_FILES)' \
  SET_RC_TCL=$(SET_RC_TCL) MAKE_TRACKS=$(MAKE_TRACKS) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
  MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
  MIN_CLK_ROUTING_LAYER=$(MIN_CLK_ROUTING_LAYER) \
  CORE_UTILIZATION=$(CORE_UTILIZATION) CORE_ASPECT_RATIO=$(CORE_ASPECT_RATIO) CORE_MARGIN=$(CORE_MARGIN) \
  DIE_WIDTH=$(DIE_WIDTH) DIE_HEIGHT=$(DIE_HEIGHT) \
  KEEP_OUT_WIDTH_SHARE=$(KEEP_OUT_WIDTH_SHARE) KEEP_OUT_HEIGHT_SHARE=$(KEEP_OUT_HEIGHT_SHARE) \
  MACRO_HALO_UM=$(MACRO_HALO_UM) MACRO_CHANNEL=$(MACRO_CHANNEL) MIN_MACRO_CHANNEL=$(MIN_MACRO_CHANNEL) \
  MIN_WEST_STRIP=$(MIN_WEST_STRIP) MIN_BAND_HEIGHT=$(MIN_BAND_HEIGHT) \
  TAP_CELL_NAME=$(TAP_CELL_NAME) TAP_DISTANCE=$(TAP_DISTANCE) \
  SCAN_CHAINS_CLK='$(SCAN_CHAINS_CLK)' SCAN_CHAINS_RING_CLK='$(SCAN_CHAINS_RING_CLK)' \
  PLACE_DENSITY=$(PLACE_DENSITY) REGION_DENSITY_LIMIT=$(REGION_DENSITY_LIMIT) \
  ROUTED_DENSITY_LIMIT=$(ROUTED_DENSITY_LIMIT) \
  CTS_BUFFERS=$(CTS_BUFFERS) CTS_ROOT_BUFFER=$(CTS_ROOT_BUFFER) CTS_MACRO_BUFFER=$(CTS_MACRO_BUFFER) \
  CTS_MACRO_DRIVER_DISTANCE=$(CTS_MACRO_DRIVER_DISTANCE) \
  CTS_MAX_SKEW=$(CTS_MAX_SKEW) SETUP_MARGIN=$(SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN) \
  HOLD_BUFFER_CELLS='$(HOLD_BUFFER_CELLS)' PORT_BUFFER_CELL=$(PORT_BUFFER_CELL)

# Runs a stage script and keeps its log; the log's tail shows on failure
define run_stage
	@mkdir -p $(PNR_DIR) $(PNR_REPORTS)
	@echo "$(2): $(1), log in $(PNR_DIR)/$(2).log"
	@env $(PNR_ENV) $(3) $(PNR_TOOL) -exit $(1) > $(PNR_DIR)/$(2).log 2>&1 || { tail -n 40 $(PNR_DIR)/$(2).log; exit 1; }
endef

PNR_SCRIPTS = flow/setup.tcl flow/scan.tcl flow/regions.tcl $(if $(BLOCK_FLOW_DIR),$(wildcard $(BLOCK_FLOW_DIR)/*.tcl))

# Floorplan
FLOORPLAN_STAMP = $(PNR_DIR)/floorplan.stamp
$(FLOORPLAN_STAMP): STAMP_FILES = $(PNR_NETLIST) $(SDC_FILES) $(KIT_FILES) $(PNR_SCRIPTS) \
  flow/floorplan.tcl flow/taps.tcl flow/pins.tcl flow/grid.tcl flow/flow.mk flow/config.mk
$(FLOORPLAN_STAMP): STAMP_SETTINGS = $(PNR_ENV) tool=$(PNR_VERSION)
$(FLOORPLAN_STAMP): $(PNR_NETLIST) $(KIT_FILES)

$(PNR_DIR)/1_floorplan.odb $(PNR_DIR)/1_floorplan.def &: $(FLOORPLAN_STAMP)
	$(call run_stage,flow/floorplan.tcl,1_floorplan)

floorplan: $(PNR_DIR)/1_floorplan.odb

# Placement
PLACE_STAMP = $(PNR_DIR)/place.stamp
$(PLACE_STAMP): STAMP_FILES = $(PNR_DIR)/1_floorplan.odb $(PNR_SCRIPTS) flow/place.tcl flow/spares.tcl
$(PLACE_STAMP): STAMP_SETTINGS = $(PNR_ENV) tool=$(PNR_VERSION)
$(PLACE_STAMP): $(PNR_DIR)/1_floorplan.odb

$(PNR_DIR)/2_place.odb $(PNR_DIR)/2_place.def $(PNR_DIR)/2_1_global.def &: $(PLACE_STAMP)
	$(call run_stage,flow/place.tcl,2_place)

place: $(PNR_DIR)/2_place.odb

# SRAM clock targets
# With SRAM_CLOCK_TARGETS=1, the clock stage hangs each SRAM clock gate again
# where its estimated arrival comes closest to the last release's, through
# one of these cells. Off by default.
SRAM_CLOCK_TARGETS ?=
SRAM_CLOCK_TARGET_TABLE = scripts/sram_clock_reference_$(DESIGN_NAME).txt
SRAM_CLOCK_TARGET_CELLS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L $(HOLD_BUFFER_CELLS)
# On the routed layout, those buffers are sized again among these cells,
# whose flavours share one footprint
SRAM_CLOCK_TRIM_CELLS_L = $(SRAM_CLOCK_TARGET_CELLS) BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx8_ASAP7_75t_L \
  BUFx10_ASAP7_75t_L
SRAM_CLOCK_TRIM_CELLS = $(SRAM_CLOCK_TRIM_CELLS_L) $(subst _L,_SL,$(SRAM_CLOCK_TRIM_CELLS_L))
CTS_ENV = SRAM_CLOCK_TARGETS=$(if $(filter 1,$(SRAM_CLOCK_TARGETS)),$(SRAM_CLOCK_TARGET_TABLE)) \
  SRAM_CLOCK_TARGET_CELLS='$(SRAM_CLOCK_TARGET_CELLS)'

# Clock tree
CTS_STAMP = $(PNR_DIR)/cts.stamp
$(CTS_STAMP): STAMP_FILES = $(PNR_DIR)/2_place.odb $(PNR_SCRIPTS) flow/clock.tcl flow/clocks.tcl \
  $(if $(filter 1,$(SRAM_CLOCK_TARGETS)),$(SRAM_CLOCK_TARGET_TABLE))
$(CTS_STAMP): STAMP_SETTINGS = $(PNR_ENV) $(if $(filter 1,$(SRAM_CLOCK_TARGETS)),$(CTS_ENV) )tool=$(PNR_VERSION)
$(CTS_STAMP): $(PNR_DIR)/2_place.odb

$(PNR_DIR)/3_cts.odb $(PNR_DIR)/3_cts.def &: $(CTS_STAMP)
	$(call run_stage,flow/clock.tcl,3_cts,$(CTS_ENV))

cts: $(PNR_DIR)/3_cts.odb

# Routing settings
# The stock global-route adjustment of the kit. Fill is plain filler cells,
# so no decap cell can break spacing to the routed wires.
ROUTING_LAYER_ADJUSTMENT = 0.25
ROUTE_SLACK_FLOOR = -15
FILL_CELLS = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

# A check unit whose nearest clean leaf is farther than this from its share,
# in um, gets a leaf of its own before routing
SPARE_LEAF_REACH = 20

ROUTE_ENV = ROUTING_LAYER_ADJUSTMENT=$(ROUTING_LAYER_ADJUSTMENT) ROUTE_SLACK_FLOOR=$(ROUTE_SLACK_FLOOR) \
  FILL_CELLS='$(FILL_CELLS)' RCX_RULES=$(RCX_RULES) SPARE_LEAF_REACH=$(SPARE_LEAF_REACH)

# Routing and fill
ROUTE_STAMP = $(PNR_DIR)/route.stamp
$(ROUTE_STAMP): STAMP_FILES = $(PNR_DIR)/3_cts.odb $(PNR_SCRIPTS) flow/route.tcl flow/clocks.tcl flow/spares.tcl $(RCX_RULES)
$(ROUTE_STAMP): STAMP_SETTINGS = $(PNR_ENV) $(ROUTE_ENV) tool=$(PNR_VERSION)
$(ROUTE_STAMP): $(PNR_DIR)/3_cts.odb

$(PNR_DIR)/4_route.odb $(PNR_DIR)/5_final.odb $(PNR_DIR)/5_final.def &: $(ROUTE_STAMP)
	$(call run_stage,flow/route.tcl,4_route,$(ROUTE_ENV))

route: $(PNR_DIR)/5_final.odb

# ECO settings
# Margins on extracted parasitics. Sign-off extracts again with other rules,
# and on release 3.0's layout at 666.7 ps read setup about 14 ps higher than
# this flow (52.1 ps here, 66.4 ps in sign-off) and hold about 4 ps lower
# (12.4 and 8.4 ps at FF). The setup margin asks for release 1.0's sign-off
# slack at SS.
ECO_SETUP_MARGIN = 45
ECO_HOLD_MARGIN = 10

# Setup slack that hold repair keeps. The router lays the nets of every cell
# that hold repair sizes again, so a weak hold cell left on a long wire can
# lose setup after the session timed it: on the gated RTL an input buffer
# sized to HB1xp67 on an 80 um wire lost 37 ps there (run spares-3). Hold
# repair therefore keeps 30 ps more than the ECO aims at.
ECO_HOLD_SETUP_MARGIN = 75

ECO_ENV = $(ROUTE_ENV) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
  ECO_HOLD_SETUP_MARGIN=$(ECO_HOLD_SETUP_MARGIN)
ECO_TRIM_ENV = SRAM_CLOCK_TARGETS=$(if $(filter 1,$(SRAM_CLOCK_TARGETS)),$(SRAM_CLOCK_TARGET_TABLE)) \
  SRAM_CLOCK_TRIM_CELLS='$(SRAM_CLOCK_TRIM_CELLS)'

# Timing ECO on the routed layout
ECO_STAMP = $(PNR_DIR)/eco.stamp
$(ECO_STAMP): STAMP_FILES = $(PNR_DIR)/5_final.odb $(PNR_SCRIPTS) flow/eco.tcl flow/clocks.tcl $(RCX_RULES) \
  $(if $(filter 1,$(SRAM_CLOCK_TARGETS)),$(SRAM_CLOCK_TARGET_TABLE))
$(ECO_STAMP): STAMP_SETTINGS = $(PNR_ENV) $(ECO_ENV) $(if $(filter 1,$(SRAM_CLOCK_TARGETS)),$(ECO_TRIM_ENV) )tool=$(PNR_VERSION)
$(ECO_STAMP): $(PNR_DIR)/5_final.odb

$(PNR_DIR)/6_eco.odb $(PNR_DIR)/6_eco.def &: $(ECO_STAMP)
	$(call run_stage,flow/eco.tcl,6_eco,$(ECO_ENV) $(ECO_TRIM_ENV))

eco: $(PNR_DIR)/6_eco.odb

# Hand-off views
# The views' parasitics come first, from OpenROAD's extraction of the routed
# DEF with the kit's full rules, which is how sign-off extracts it. The
# Liberty, the abstract and the netlist then come from one session for each
# corner. The Liberty views are timed from a copy of the constraints without
# the input driving cell, kept beside the layout rather than with the views.
FINAL_STAGE = 6_eco
FINAL_DEF = $(PNR_DIR)/$(FINAL_STAGE).def
VIEWS_DIR ?= build/views
VIEWS_WORK_DIR = $(PNR_DIR)/views
PHYSICAL_ONLY_CELLS = $(FILL_CELLS) $(TAP_CELL_NAME)
VIEWS_SPEF_SLOW = $(VIEWS_DIR)/$(DESIGN_NAME)_slow.spef
VIEWS_SPEF_FAST = $(VIEWS_DIR)/$(DESIGN_NAME)_fast.spef
view_liberty = $(VIEWS_DIR)/$(DESIGN_NAME)_$(1).lib
VIEW_FILES = $(VIEWS_DIR)/$(DESIGN_NAME).lef $(VIEWS_DIR)/$(DESIGN_NAME).v \
  $(call view_liberty,slow) $(call view_liberty,fast) $(VIEWS_SPEF_SLOW) $(VIEWS_SPEF_FAST)

VIEWS_EXTRACTION_TOOL = openroad
VIEWS_RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
VIEWS_PARASITICS_ENV = SLOW_LIB_FILES='$(SLOW_LIB_FILES)' \
  TECH_LEF=$(TECH_LEF) SC_LEF='$(SC_LEF)' ADDITIONAL_LEFS='$(ADDITIONAL_LEFS)' FINAL_DEF=$(FINAL_DEF) \
  SET_RC_TCL=$(SET_RC_TCL) VIEWS_RCX_RULES=$(VIEWS_RCX_RULES) \
  VIEWS_SPEF_SLOW=$(VIEWS_SPEF_SLOW) VIEWS_SPEF_FAST=$(VIEWS_SPEF_FAST)
VIEWS_ENV = $(ROUTE_ENV) FINAL_STAGE=$(FINAL_STAGE) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK_DIR=$(VIEWS_WORK_DIR) \
  PHYSICAL_ONLY_CELLS='$(PHYSICAL_ONLY_CELLS)'

# One Liberty set for every grade
# The timing model takes the session's constraints, which are the layout
# grade's. Its arcs hold neither a period nor a port budget, and the sets
# written from the two grades' functional constraints differ only in the last
# digits of the minimum period of clk, by 0.00006 ps (run views-2). The set
# is written again from each grade's own constraints beside the layout, and
# the views check holds the views to it.
grade_liberty = $(VIEWS_WORK_DIR)/$(1)/$(DESIGN_NAME)_$(2).lib
GRADE_LIBERTY_FILES = $(foreach grade,$(GRADES),$(call grade_liberty,$(grade),slow) $(call grade_liberty,$(grade),fast))

$(VIEW_FILES) $(GRADE_LIBERTY_FILES) &: $(PNR_DIR)/$(FINAL_STAGE).odb $(FINAL_DEF) flow/views.tcl flow/views_parasitics.tcl \
    flow/setup.tcl $(SDC_FILES) $(VIEWS_RCX_RULES) $(SET_RC_TCL)
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK_DIR) $(foreach grade,$(GRADES),$(VIEWS_WORK_DIR)/$(grade))
	@echo "views_parasitics: flow/views_parasitics.tcl, log in $(PNR_DIR)/views_parasitics.log"
	@env $(VIEWS_PARASITICS_ENV) $(VIEWS_EXTRACTION_TOOL) -no_splash -threads $(NUM_THREADS) -exit flow/views_parasitics.tcl \
	  > $(PNR_DIR)/views_parasitics.log 2>&1 || { tail -n 20 $(PNR_DIR)/views_parasitics.log; exit 1; }
	$(call run_stage,flow/views.tcl,views_slow,$(VIEWS_ENV) VIEW_CORNER=slow VIEW_LIBERTY=$(call view_liberty,slow) VIEW_ABSTRACT=1)
	$(call run_stage,flow/views.tcl,views_fast,$(VIEWS_ENV) VIEW_CORNER=fast VIEW_LIBERTY=$(call view_liberty,fast))
	@for grade in $(GRADES); do \
	  for corner in slow fast; do \
	    log=$(PNR_DIR)/views_$${grade}_$$corner.log; \
	    echo "views_$${grade}_$$corner: flow/views.tcl, log in $$log"; \
	    env $(PNR_ENV) $(VIEWS_ENV) VIEW_CORNER=$$corner VIEW_LIBERTY=$(call grade_liberty,$$grade,$$corner) \
	      SDC_FUNC=$(call grade_sdc,$$grade,func) $(PNR_TOOL) -exit flow/views.tcl > $$log 2>&1 || { tail -n 40 $$log; exit 1; }; \
	  done; \
	done

# Standalone constraints, one file for each grade and mode
# The committed constraints source the sign-off helper, which picks the
# reference register of the port budgets in the session. The generator runs
# them on the views' netlist and SPEF and writes every budget as a number,
# counted from the register that the helper picked. Budgets are shares of the
# grade's period, so each grade has its own files, written from the
# constraints that its sign-off configuration times. Sessions of OpenROAD's
# timer take one thread each, so make -j stays within the thread budget.
VIEWS_TIMING_TOOL = openroad
LAYOUT_TIMING_TOOL = openroad
TIMING_SESSION_THREADS = 1
MODES = func shift
standalone_sdc = $(VIEWS_DIR)/$(1).$(2).sdc
STANDALONE_SDC_FILES = $(foreach grade,$(GRADES),$(foreach mode,$(MODES),$(call standalone_sdc,$(grade),$(mode))))

# Clock gates held open
# In shift, scan_en holds every clock gate's test enable high. The kit's
# Liberty gives the gate's falling arc a condition on its enables, and once
# case analysis makes that condition true the timer drops the rising arc, so
# the registers behind the gate go untimed. Sign-off times them with the
# condition taken off, so the views' timing sessions read run-time copies of
# the kit's sequential Liberty without it. With the kit's own files the
# maintenance inputs read 69 ps more hold slack in shift than sign-off found
# (run views-2).
MENDED_LIB_DIR = $(KIT_DIR)/liberty
mended_libs = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(notdir $(lib))),$(MENDED_LIB_DIR)/$(notdir $(lib)),$(lib)))
VIEWS_SLOW_LIB_FILES = $(call mended_libs,$(SLOW_LIB_FILES))
VIEWS_FAST_LIB_FILES = $(call mended_libs,$(FAST_LIB_FILES))
MENDED_LIB_FILES = $(filter $(MENDED_LIB_DIR)/%,$(VIEWS_SLOW_LIB_FILES) $(VIEWS_FAST_LIB_FILES))

$(MENDED_LIB_DIR)/%: $(KIT_LIB_DIR)/% scripts/mend_clock_gate_liberty.py
	@mkdir -p $(@D)
	@$(GDS_PYTHON) scripts/mend_clock_gate_liberty.py $< $@

VIEWS_TIMING_ENV = DESIGN_NAME=$(DESIGN_NAME) SLOW_LIB_FILES='$(VIEWS_SLOW_LIB_FILES)' FAST_LIB_FILES='$(VIEWS_FAST_LIB_FILES)' \
  TECH_LEF=$(TECH_LEF) SC_LEF='$(SC_LEF)' ADDITIONAL_LEFS='$(ADDITIONAL_LEFS)' \
  VIEWS_NETLIST=$(VIEWS_DIR)/$(DESIGN_NAME).v VIEWS_SPEF_SLOW=$(VIEWS_SPEF_SLOW) VIEWS_SPEF_FAST=$(VIEWS_SPEF_FAST)
VIEWS_TIMING = $(VIEWS_TIMING_TOOL) -no_splash -threads $(TIMING_SESSION_THREADS) -exit

# $(call standalone_sdc_rule,grade,mode)
define standalone_sdc_rule
$(call standalone_sdc,$(1),$(2)): $(call grade_sdc,$(1),$(2)) $(SDC_FILES) $(VIEW_FILES) $(MENDED_LIB_FILES) \
    scripts/write_standalone_sdc.tcl
	@echo "standalone constraints of $(1) $(2), log in $(VIEWS_WORK_DIR)/sdc_$(1).$(2).log"
	@env $(VIEWS_TIMING_ENV) SDC_MODE=$(call grade_sdc,$(1),$(2)) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) STANDALONE_SDC=$$@ \
	  $(VIEWS_TIMING) scripts/write_standalone_sdc.tcl > $(VIEWS_WORK_DIR)/sdc_$(1).$(2).log 2>&1 \
	  || { rm -f $$@; tail -n 20 $(VIEWS_WORK_DIR)/sdc_$(1).$(2).log; exit 1; }
endef
$(foreach grade,$(GRADES),$(foreach mode,$(MODES),$(eval $(call standalone_sdc_rule,$(grade),$(mode)))))

views: $(VIEW_FILES) $(STANDALONE_SDC_FILES)

# GDS
# The kit's cell layouts are merged into the DEF's wiring by KLayout, with a
# run-time copy of the kit's technology file. The kit has no SRAM layout, so
# the SRAM cell is left empty.
GDS_FILE = $(VIEWS_DIR)/$(DESIGN_NAME).gds
STREAM_CASES_DIR = $(PNR_DIR)/stream_cases
KLAYOUT_KIT = $(KIT_DIR)/asap7.lyt $(KIT_DIR)/asap7.lyp
CELL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
GDS_EMPTY_CELLS = $(MACRO_NAME)

STREAM_GDS = $(GDS_TOOL) -zz -r scripts/stream_gds.py -rd tech=$(KIT_DIR)/asap7.lyt -rd def=$(FINAL_DEF) \
  -rd allow_empty='$(GDS_EMPTY_CELLS)' -rd top_layer=$(MAX_ROUTING_LAYER)

$(KLAYOUT_KIT) &: scripts/klayout_kit.py $(KIT_DIR)/tech7.lef
	$(GDS_TOOL) -zz -r scripts/klayout_kit.py -rd kit_dir=$(PLATFORM_DIR) -rd out_dir=$(KIT_DIR) \
	  -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)"

$(GDS_FILE): $(FINAL_DEF) $(KLAYOUT_KIT) scripts/stream_gds.py
	@mkdir -p $(VIEWS_DIR)
	$(STREAM_GDS) -rd gds="$(CELL_GDS)" -rd out=$@ > $(PNR_DIR)/stream_gds.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(PNR_DIR)/stream_gds.log; exit 1; }
	@grep '^stream_gds' $(PNR_DIR)/stream_gds.log

gds: $(GDS_FILE)

# The merge must refuse a cell layout with a shape above the top metal, and
# a placed cell with no layout that is not allowed to be empty
GDS_CASES = above_m7 no_slvt
GDS_CASE_CELL = $(TAP_CELL_NAME)

test-stream-gds: $(FINAL_DEF) $(KLAYOUT_KIT) scripts/stream_gds.py tests/cases/gds_cell_above_m7.py
	@mkdir -p $(STREAM_CASES_DIR)
	@$(GDS_TOOL) -zz -r tests/cases/gds_cell_above_m7.py -rd source=$(firstword $(CELL_GDS)) \
	  -rd cell=$(GDS_CASE_CELL) -rd out=$(STREAM_CASES_DIR)/cells_m8.gds
	@status=0; \
	for case in $(GDS_CASES); do \
	  case $$case in \
	    above_m7) cells="$(STREAM_CASES_DIR)/cells_m8.gds $(lastword $(CELL_GDS))"; expected="shapes above $(MAX_ROUTING_LAYER)";; \
	    no_slvt) cells="$(firstword $(CELL_GDS))"; expected="cells without a layout";; \
	  esac; \
	  if $(STREAM_GDS) -rd gds="$$cells" -rd out=$(STREAM_CASES_DIR)/$$case.gds > $(STREAM_CASES_DIR)/$$case.log 2>&1; then \
	    echo "gds_$$case: merged, must fail"; status=1; \
	  elif grep -q "$$expected" $(STREAM_CASES_DIR)/$$case.log; then \
	    echo "gds_$$case: fails as it must: $$(grep -m1 "$$expected" $(STREAM_CASES_DIR)/$$case.log)"; \
	  else \
	    echo "gds_$$case: fails, but not on '$$expected'"; status=1; \
	  fi; \
	done; exit $$status

# Floorplan and scan check on the placed design, with the region densities
# of the global placement and of the final layout
CHECK_FLOORPLAN = env $(PNR_ENV) $(PNR_TOOL) -exit scripts/check_floorplan.tcl
ROUTED_DEF ?= $(FINAL_DEF)

check-floorplan: $(PNR_DIR)/2_place.def $(ROUTED_DEF)
	@mkdir -p $(PNR_REPORTS)
	@env CHECK_DEF=$< GLOBAL_DEF=$(PNR_DIR)/2_1_global.def ROUTED_DEF=$(ROUTED_DEF) $(CHECK_FLOORPLAN) \
	  > $(PNR_REPORTS)/check_floorplan.txt 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|INFO density|check_floorplan)|rror' $(PNR_REPORTS)/check_floorplan.txt; exit $$status

# Each bad case must fail the check on the item that it names. A case that
# sets global_case stands in for the global placement too, and one that sets
# routed_case is a copy of the final layout that stands in for it alone.
FLOORPLAN_CASES ?= $(wildcard tests/cases/floorplan_*.tcl)

test-check-floorplan: $(PNR_DIR)/2_place.def $(ROUTED_DEF)
	@mkdir -p $(PNR_DIR)/cases
	@status=0; \
	for script in $(FLOORPLAN_CASES); do \
	  case=$$(basename $$script .tcl); \
	  expected=$$(sed -n 's/^set expected_failure //p' $$script); \
	  source=$<; \
	  if grep -q '^set routed_case 1' $$script; then source=$(ROUTED_DEF); fi; \
	  if ! env $(PNR_ENV) CHECK_DEF=$$source CASE_SCRIPT=$$script CASE_DEF=$(PNR_DIR)/cases/$$case.def \
	      $(PNR_TOOL) -exit scripts/make_floorplan_case.tcl > $(PNR_DIR)/cases/$$case.make.log 2>&1; then \
	    echo "$$case: the bad copy could not be made"; status=1; continue; \
	  fi; \
	  placed=$(PNR_DIR)/cases/$$case.def; \
	  global=$(PNR_DIR)/2_1_global.def; \
	  routed=$(ROUTED_DEF); \
	  if grep -q '^set global_case 1' $$script; then global=$(PNR_DIR)/cases/$$case.def; fi; \
	  if grep -q '^set routed_case 1' $$script; then placed=$<; routed=$(PNR_DIR)/cases/$$case.def; fi; \
	  if env CHECK_DEF=$$placed GLOBAL_DEF=$$global ROUTED_DEF=$$routed $(CHECK_FLOORPLAN) > $(PNR_DIR)/cases/$$case.log 2>&1; then \
	    echo "$$case: passed, must fail"; status=1; \
	  elif grep -q "^FAIL $$expected:" $(PNR_DIR)/cases/$$case.log; then \
	    echo "$$case: fails as it must: $$(grep -m1 "^FAIL $$expected:" $(PNR_DIR)/cases/$$case.log)"; \
	  else \
	    echo "$$case: fails, but not on $$expected"; status=1; \
	  fi; \
	done; exit $$status

# Spare cells of the final layout by cluster, region and kind, with the
# floorplan check's spare items on that layout, and each share's distance
# to its check unit's results and the clock leaf that its flops would take
report-spares: $(FINAL_DEF)
	@mkdir -p $(PNR_REPORTS)
	@env CHECK_DEF=$< $(PNR_ENV) $(PNR_TOOL) -exit scripts/report_spares.tcl > $(PNR_REPORTS)/spares.txt 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|SPARE|SHARE|report_spares)|rror' $(PNR_REPORTS)/spares.txt; exit $$status

# The spare report must fail on copies of the final layout: one with a share
# moved beyond the reach of its check unit's leaves, and one with a port
# register hung on every leaf of a check unit
SPARES_CASES = spares_leaf_far spares_leaf_port_register

test-report-spares: $(FINAL_DEF)
	@mkdir -p $(PNR_DIR)/cases
	@status=0; \
	for case in $(SPARES_CASES); do \
	  expected=$$(sed -n 's/^set expected_failure //p' tests/cases/$$case.tcl); \
	  copy=$(PNR_DIR)/cases/$$case.final.def; \
	  if ! env $(PNR_ENV) CHECK_DEF=$< CASE_SCRIPT=tests/cases/$$case.tcl CASE_DEF=$$copy \
	      $(PNR_TOOL) -exit scripts/make_floorplan_case.tcl > $$copy.log 2>&1; then \
	    echo "$$case: the bad copy could not be made"; status=1; continue; \
	  fi; \
	  if env CHECK_DEF=$$copy $(PNR_ENV) $(PNR_TOOL) -exit scripts/report_spares.tcl > $$copy.txt 2>&1; then \
	    echo "$$case: passed, must fail"; status=1; \
	  elif grep -q "^FAIL $$expected:" $$copy.txt; then \
	    echo "$$case: fails as it must: $$(grep -m1 "^FAIL $$expected:" $$copy.txt)"; \
	  else \
	    echo "$$case: fails, but not on $$expected"; status=1; \
	  fi; \
	done; exit $$status

# Layout picture
PICTURE_WIDTH = 1000

PICTURE_DEF ?= $(PNR_DIR)/2_place.def
PICTURE_NETS ?= all

picture: $(PICTURE_DEF)
	@env QT_QPA_PLATFORM=offscreen $(PNR_ENV) LAYOUT_DEF=$< LAYOUT_NETS=$(PICTURE_NETS) LAYOUT_PNG=$(PNR_DIR)/layout.png LAYOUT_WIDTH=$(PICTURE_WIDTH) \
	  $(PICTURE_TOOL) -no_init -exit scripts/layout_picture.tcl > $(PNR_DIR)/picture.log 2>&1 \
	  || { tail -n 20 $(PNR_DIR)/picture.log; exit 1; }

all: check-floorplan gds views
