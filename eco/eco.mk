# Release 1.1: the zero-length ECO on release 1.0's routed layout
#
# Release 1.0's sources and flow scripts stay as they are, so that make still
# rebuilds its database. The ECO patches a copy of the RTL and the bench,
# synthesizes the copy, and changes the routed database by its own script.

ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_CONFIG = signoff/$(DESIGN_NAME)_eco.toml

# Patched copy of the sources
# The copy's design description names the copied files, so that sign-off
# runs the patched bench on the patched RTL.
ECO_SOURCE_DIRS = rtl tb
ECO_SOURCE_FILES = $(shell git ls-files $(ECO_SOURCE_DIRS) 2>/dev/null || find $(ECO_SOURCE_DIRS) -type f)
ECO_RTL_FILES = $(ECO_SRC)/rtl/kloof_pkg.sv $(filter-out $(ECO_SRC)/rtl/kloof_pkg.sv,$(addprefix $(ECO_SRC)/,$(sort $(filter rtl/%.sv,$(ECO_SOURCE_FILES)))))
ECO_SOURCE_STAMP = $(ECO_DIR)/source.stamp

$(ECO_SOURCE_STAMP): STAMP_FILES = $(ECO_SOURCE_FILES) design.json $(ECO_PATCHES)
$(ECO_SOURCE_STAMP): STAMP_SETTINGS = patches=$(ECO_PATCHES)

$(ECO_SRC)/design.json $(ECO_RTL_FILES) &: $(ECO_SOURCE_STAMP)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	tar -cf - $(ECO_SOURCE_FILES) design.json | tar -xmf - -C $(ECO_SRC)
	for file in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$file || exit 1; done
	sed -i -e 's#"\(rtl\|tb\)/#"$(ECO_SRC)/\1/#' -e 's#"tb"#"$(ECO_SRC)/tb"#' $(ECO_SRC)/design.json

.PHONY: eco-source eco-synth

eco-source: $(ECO_SRC)/design.json

# Synthesis of the patched RTL, with release 1.0's script and settings
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/$(DESIGN_NAME).v

eco-synth: eco-source
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES='$(ECO_RTL_FILES)'

# ECO stage
# It starts from release 1.0's final routed database and its chain report,
# and adds only what the patched netlist needs.
ECO_PNR_DIR = $(ECO_DIR)/pnr
ECO_STAGE = 7_zero_length
ECO_START = $(PNR_DIR)/6_eco
ECO_STAGE_STAMP = $(ECO_PNR_DIR)/$(ECO_STAGE).stamp
ECO_STAGE_ENV = $(PNR_ENV) $(ECO_ENV) RESULTS_DIR=$(ECO_PNR_DIR) REPORTS_DIR=$(ECO_PNR_DIR)/reports \
  ECO_START_ODB=$(ECO_START).odb START_SCAN_CHAINS=$(PNR_REPORTS)/scan_chains.txt ECO_SYNTH_NETLIST=$(ECO_SYNTH_NETLIST)

ifndef ECO_SUBMAKE
$(ECO_STAGE_STAMP): STAMP_FILES = $(ECO_START).odb $(PNR_REPORTS)/scan_chains.txt $(ECO_SYNTH_NETLIST) \
  $(PNR_SCRIPTS) flow/clocks.tcl eco/zero_length.tcl $(RCX_RULES)
$(ECO_STAGE_STAMP): STAMP_SETTINGS = $(ECO_STAGE_ENV) tool=$(PNR_VERSION)
$(ECO_STAGE_STAMP): $(ECO_START).odb | eco-synth

$(ECO_PNR_DIR)/$(ECO_STAGE).odb $(ECO_PNR_DIR)/$(ECO_STAGE).def &: $(ECO_STAGE_STAMP)
	@mkdir -p $(ECO_PNR_DIR)/reports
	@echo "$(ECO_STAGE): eco/zero_length.tcl, log in $(ECO_PNR_DIR)/$(ECO_STAGE).log"
	@env $(ECO_STAGE_ENV) $(PNR_TOOL) -exit eco/zero_length.tcl > $(ECO_PNR_DIR)/$(ECO_STAGE).log 2>&1 \
	  || { tail -n 40 $(ECO_PNR_DIR)/$(ECO_STAGE).log; exit 1; }
	@grep '^zero_length\|^$(ECO_STAGE):' $(ECO_PNR_DIR)/$(ECO_STAGE).log

.PHONY: eco-layout
eco-layout: $(ECO_PNR_DIR)/$(ECO_STAGE).odb
endif

# GDS, views and the project's own checks of the ECO layout
# They run release 1.0's rules on the ECO's folders. The sub-make skips the
# ECO stage's own rule, which it must not rebuild.
ECO_VIEWS_DIR = $(ECO_DIR)/views
ECO_LAYOUT_VARS = ECO_SUBMAKE=1 PNR_DIR=$(ECO_PNR_DIR) PNR_REPORTS=$(ECO_PNR_DIR)/reports FINAL_STAGE=$(ECO_STAGE) \
  VIEWS_DIR=$(ECO_VIEWS_DIR) SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES='$(ECO_RTL_FILES)' \
  CHECKS_DIR=$(ECO_DIR)/checks CHECK_LAYOUT_DIR=$(ECO_PNR_DIR) CHECK_GDS=$(ECO_VIEWS_DIR)/$(DESIGN_NAME).gds \
  RESET_CASE_FILE=$(ECO_SRC)/rtl/kloof_engine.sv
ECO_MAKE = $(MAKE) --no-print-directory $(ECO_LAYOUT_VARS)

.PHONY: eco-gds eco-views eco-checks eco-test-checks eco-equiv eco-picture

eco-gds: eco-layout
	$(ECO_MAKE) gds

eco-views: eco-layout
	$(ECO_MAKE) views

eco-checks: eco-gds eco-views
	$(ECO_MAKE) checks

eco-test-checks: eco-gds eco-views
	$(ECO_MAKE) test-checks

eco-equiv: eco-layout
	$(ECO_MAKE) equiv

eco-picture: eco-layout
	$(ECO_MAKE) picture PICTURE_DEF=$(ECO_PNR_DIR)/$(ECO_STAGE).def
