# Layout stages of Kloof-KVP, from the cut metal stack through placement

.PHONY: kit floorplan place check-floorplan test-check-floorplan picture

PNR_DIR = build/pnr
PNR_NETLIST ?= $(SYNTH_NETLIST)
PNR_REPORTS = $(PNR_DIR)/reports
KIT_DIR = build/kit

# Run-time kit
# The technology LEF and the kit's RC and track scripts, cut to M7
KIT_FILES = $(KIT_DIR)/tech7.lef $(KIT_DIR)/setRC.tcl $(KIT_DIR)/make_tracks.tcl
SET_RC_TCL = $(KIT_DIR)/setRC.tcl
MAKE_TRACKS = $(KIT_DIR)/make_tracks.tcl

$(KIT_FILES) &: scripts/cut_metal_stack.tcl $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef | build
	tclsh scripts/cut_metal_stack.tcl $(MAX_ROUTING_LAYER) $(PLATFORM_DIR) $(KIT_DIR)

kit: $(KIT_FILES)

# Floorplan settings
# Channel, west strip and band limits are the floorplan's own margins.
CORE_MARGIN = 0.54
MACRO_CHANNEL = 4.5
MIN_MACRO_CHANNEL = 3.8
MIN_WEST_STRIP = 5.4
MIN_BAND_HEIGHT = 5.4
TAP_CELL_NAME = TAPCELL_ASAP7_75t_L
TAP_DISTANCE = 25

# Placement settings
MIN_CLK_ROUTING_LAYER = M4
PLACE_DENSITY = 0.60
REGION_DENSITY_LIMIT = 65

PNR_ENV = NUM_THREADS=$(NUM_THREADS) DESIGN_NAME=$(DESIGN_NAME) \
  RESULTS_DIR=$(PNR_DIR) REPORTS_DIR=$(PNR_REPORTS) \
  SYNTH_NETLIST=$(PNR_NETLIST) SDC_FUNC=$(SDC_FUNC) \
  TECH_LEF=$(TECH_LEF) SC_LEF='$(SC_LEF)' ADDITIONAL_LEFS='$(ADDITIONAL_LEFS)' LIB_FILES='$(LIB_FILES)' \
  SET_RC_TCL=$(SET_RC_TCL) MAKE_TRACKS=$(MAKE_TRACKS) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
  MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
  MIN_CLK_ROUTING_LAYER=$(MIN_CLK_ROUTING_LAYER) \
  CORE_UTILIZATION=$(CORE_UTILIZATION) CORE_ASPECT_RATIO=$(CORE_ASPECT_RATIO) CORE_MARGIN=$(CORE_MARGIN) \
  KEEP_OUT_WIDTH_SHARE=$(KEEP_OUT_WIDTH_SHARE) KEEP_OUT_HEIGHT_SHARE=$(KEEP_OUT_HEIGHT_SHARE) \
  MACRO_HALO_UM=$(MACRO_HALO_UM) MACRO_CHANNEL=$(MACRO_CHANNEL) MIN_MACRO_CHANNEL=$(MIN_MACRO_CHANNEL) \
  MIN_WEST_STRIP=$(MIN_WEST_STRIP) MIN_BAND_HEIGHT=$(MIN_BAND_HEIGHT) \
  TAP_CELL_NAME=$(TAP_CELL_NAME) TAP_DISTANCE=$(TAP_DISTANCE) \
  SCAN_CHAINS_CLK='$(SCAN_CHAINS_CLK)' SCAN_CHAINS_RING_CLK='$(SCAN_CHAINS_RING_CLK)' \
  PLACE_DENSITY=$(PLACE_DENSITY) REGION_DENSITY_LIMIT=$(REGION_DENSITY_LIMIT)

# Runs a stage script and keeps its log; the log's tail shows on failure
define run_stage
	@mkdir -p $(PNR_DIR) $(PNR_REPORTS)
	@echo "$(2): $(1), log in $(PNR_DIR)/$(2).log"
	@env $(PNR_ENV) $(PNR_TOOL) -exit $(1) > $(PNR_DIR)/$(2).log 2>&1 || { tail -n 40 $(PNR_DIR)/$(2).log; exit 1; }
endef

PNR_SCRIPTS = flow/setup.tcl flow/scan.tcl flow/regions.tcl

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
$(PLACE_STAMP): STAMP_FILES = $(PNR_DIR)/1_floorplan.odb $(PNR_SCRIPTS) flow/place.tcl
$(PLACE_STAMP): STAMP_SETTINGS = $(PNR_ENV) tool=$(PNR_VERSION)
$(PLACE_STAMP): $(PNR_DIR)/1_floorplan.odb

$(PNR_DIR)/2_place.odb $(PNR_DIR)/2_place.def &: $(PLACE_STAMP)
	$(call run_stage,flow/place.tcl,2_place)

place: $(PNR_DIR)/2_place.odb

# Floorplan and scan check on the placed design
CHECK_FLOORPLAN = env $(PNR_ENV) $(PNR_TOOL) -exit scripts/check_floorplan.tcl

check-floorplan: $(PNR_DIR)/2_place.def
	@mkdir -p $(PNR_REPORTS)
	@env CHECK_DEF=$< $(CHECK_FLOORPLAN) > $(PNR_REPORTS)/check_floorplan.txt 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|check_floorplan)|rror' $(PNR_REPORTS)/check_floorplan.txt; exit $$status

# Each bad case must fail the check on the item that it names
test-check-floorplan: $(PNR_DIR)/2_place.def
	@mkdir -p $(PNR_DIR)/cases
	@status=0; \
	for script in tests/cases/floorplan_*.tcl; do \
	  case=$$(basename $$script .tcl); \
	  expected=$$(sed -n 's/^set expected_failure //p' $$script); \
	  if ! env $(PNR_ENV) CHECK_DEF=$< CASE_SCRIPT=$$script CASE_DEF=$(PNR_DIR)/cases/$$case.def \
	      $(PNR_TOOL) -exit scripts/make_floorplan_case.tcl > $(PNR_DIR)/cases/$$case.make.log 2>&1; then \
	    echo "$$case: the bad copy could not be made"; status=1; continue; \
	  fi; \
	  if env CHECK_DEF=$(PNR_DIR)/cases/$$case.def $(CHECK_FLOORPLAN) > $(PNR_DIR)/cases/$$case.log 2>&1; then \
	    echo "$$case: passed, must fail"; status=1; \
	  elif grep -q "^FAIL $$expected:" $(PNR_DIR)/cases/$$case.log; then \
	    echo "$$case: fails as it must: $$(grep -m1 "^FAIL $$expected:" $(PNR_DIR)/cases/$$case.log)"; \
	  else \
	    echo "$$case: fails, but not on $$expected"; status=1; \
	  fi; \
	done; exit $$status

# Layout picture
PICTURE_WIDTH = 1000

picture: $(PNR_DIR)/2_place.def
	@env QT_QPA_PLATFORM=offscreen $(PNR_ENV) LAYOUT_DEF=$< LAYOUT_PNG=$(PNR_DIR)/layout.png LAYOUT_WIDTH=$(PICTURE_WIDTH) \
	  $(PICTURE_TOOL) -no_init -exit scripts/layout_picture.tcl > $(PNR_DIR)/picture.log 2>&1 \
	  || { tail -n 20 $(PNR_DIR)/picture.log; exit 1; }

all: check-floorplan
