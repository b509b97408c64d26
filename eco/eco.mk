# Release 2.1: the zero-access fix, in metal alone, on release 2.0's routed layout
#
# Release 2.0's sources and flow scripts stay as they are, so that make still
# rebuilds its database. The fix patches a copy of the RTL and the bench,
# synthesizes the copy, and rewires spare cells of the routed database by its
# own stage.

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

# Synthesis of the patched RTL, with release 2.0's script and settings. Its
# netlist is the reference of the equivalence proofs, not the layout's.
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/$(DESIGN_NAME).v

eco-synth: eco-source
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES='$(ECO_RTL_FILES)'

# Metal-only stage
# It starts from release 2.0's routed DEF, which its script checks by digest.
# The edit session rewires spares and clears the touched nets' wires, every
# other net is then held as special wiring while the router lays the touched
# ones, and their routes are spliced into the edited DEF, whose other lines
# stay as release 2.0 wrote them. The last session checks the wiring, saves
# the database and times it.
ECO_PNR_DIR = $(ECO_DIR)/pnr
ECO_ROUTE_DIR = $(ECO_PNR_DIR)/route
ECO_STAGE = 7_zero_access
ECO_START_DEF = $(PNR_DIR)/$(FINAL_STAGE).def
ECO_USED_SPARES = $(ECO_PNR_DIR)/reports/zero_access_used_spares.txt
ECO_TOUCHED_NETS = $(ECO_ROUTE_DIR)/zero_access_touched_nets.txt
ECO_STAGE_STAMP = $(ECO_PNR_DIR)/eco.stamp
ECO_STAGE_SCRIPTS = eco/zero_access.tcl eco/route_touched.tcl eco/finish.tcl eco/hold_wires.py
ECO_STAGE_ENV = $(PNR_ENV) $(ROUTE_ENV) REPORTS_DIR=$(ECO_PNR_DIR)/reports ECO_STAGE=$(ECO_STAGE)

# $(call eco_session,script,log,results folder,settings)
eco_session = env $(ECO_STAGE_ENV) RESULTS_DIR=$(3) $(4) $(PNR_TOOL) -exit $(1) > $(ECO_PNR_DIR)/$(2).log 2>&1 \
  || { tail -n 30 $(ECO_PNR_DIR)/$(2).log; exit 1; }

ifndef ECO_SUBMAKE
$(ECO_STAGE_STAMP): STAMP_FILES = $(ECO_START_DEF) $(PNR_REPORTS)/scan_chains.txt $(PNR_SCRIPTS) \
  $(ECO_STAGE_SCRIPTS) $(RCX_RULES)
$(ECO_STAGE_STAMP): STAMP_SETTINGS = $(ECO_STAGE_ENV) tool=$(PNR_VERSION)
$(ECO_STAGE_STAMP): $(ECO_START_DEF)

$(ECO_PNR_DIR)/$(ECO_STAGE).odb $(ECO_PNR_DIR)/$(ECO_STAGE).def &: $(ECO_STAGE_STAMP)
	@rm -rf $(ECO_ROUTE_DIR) $(ECO_PNR_DIR)/reports $(ECO_PNR_DIR)/$(ECO_STAGE).*
	@mkdir -p $(ECO_ROUTE_DIR) $(ECO_PNR_DIR)/reports
	@cp $(PNR_REPORTS)/scan_chains.txt $(ECO_PNR_DIR)/reports/
	@echo "$(ECO_STAGE): eco/zero_access.tcl, logs in $(ECO_PNR_DIR)"
	@$(call eco_session,eco/zero_access.tcl,$(ECO_STAGE)_edit,$(ECO_ROUTE_DIR),ECO_START_DEF=$(ECO_START_DEF))
	@mv $(ECO_PNR_DIR)/reports/zero_access_touched_nets.txt $(ECO_TOUCHED_NETS)
	@python3 eco/hold_wires.py hold --edit-def $(ECO_ROUTE_DIR)/7_1_edit.def --nets $(ECO_TOUCHED_NETS) \
	  --tech-lef $(TECH_LEF) --out $(ECO_ROUTE_DIR)/7_2_held.def
	@$(call eco_session,eco/route_touched.tcl,$(ECO_STAGE)_route,$(ECO_ROUTE_DIR),ECO_HELD_DEF=$(ECO_ROUTE_DIR)/7_2_held.def)
	@python3 eco/hold_wires.py splice --edit-def $(ECO_ROUTE_DIR)/7_1_edit.def --routed-def $(ECO_ROUTE_DIR)/7_3_routed.def \
	  --nets $(ECO_TOUCHED_NETS) --out $(ECO_PNR_DIR)/$(ECO_STAGE).def
	@$(call eco_session,eco/finish.tcl,$(ECO_STAGE)_finish,$(ECO_PNR_DIR))
	@grep -h '^zero_access:\|^$(ECO_STAGE):' $(ECO_PNR_DIR)/$(ECO_STAGE)_edit.log $(ECO_PNR_DIR)/$(ECO_STAGE)_finish.log

.PHONY: eco-layout
eco-layout: $(ECO_PNR_DIR)/$(ECO_STAGE).odb
endif

# GDS, views and the project's own checks of the fixed layout
# They run release 2.0's rules on the fix's folders. The sub-make skips the
# stage's own rule, which it must not rebuild, and takes the list of used
# spares for the spare report and the scan count.
ECO_VIEWS_DIR = $(ECO_DIR)/views
ECO_NETLIST = $(ECO_DIR)/checks/netlist/$(ECO_STAGE).v
ECO_NAMED_NETLIST = $(ECO_DIR)/checks/netlist/$(ECO_STAGE)_named.v
ECO_REGISTER_NAMES = $(ECO_PNR_DIR)/reports/zero_access_register_names.txt
ECO_LAYOUT_VARS = ECO_SUBMAKE=1 PNR_DIR=$(ECO_PNR_DIR) PNR_REPORTS=$(ECO_PNR_DIR)/reports FINAL_STAGE=$(ECO_STAGE) \
  VIEWS_DIR=$(ECO_VIEWS_DIR) SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES='$(ECO_RTL_FILES)' \
  CHECKS_DIR=$(ECO_DIR)/checks CHECK_LAYOUT_DIR=$(ECO_PNR_DIR) CHECK_DEF=$(ECO_PNR_DIR)/$(ECO_STAGE).def \
  CHECK_GDS=$(ECO_VIEWS_DIR)/$(DESIGN_NAME).gds RESET_CASE_FILE=$(ECO_SRC)/rtl/kloof_engine.sv \
  SPARES_USED=$(ECO_USED_SPARES) EQUIV_NETLIST=$(ECO_NAMED_NETLIST)
ECO_MAKE = $(MAKE) --no-print-directory $(ECO_LAYOUT_VARS)

.PHONY: eco-gds eco-views eco-checks eco-test-checks eco-equiv eco-picture eco-report-spares eco-test-report-spares \
  eco-compare eco-test-start eco-named-netlist

eco-gds: eco-layout
	$(ECO_MAKE) gds

eco-views: eco-layout
	$(ECO_MAKE) views

# The equivalence proofs take a copy of the layout's netlist in which each
# used spare flop bears the name of the RTL register that it implements, from
# the stage's list. The prover pairs registers by name or by behaviour, and
# found no partner for a spare's name.
eco-named-netlist: eco-layout
	@$(ECO_MAKE) $(ECO_NETLIST)
	@tclsh scripts/name_registers.tcl $(ECO_NETLIST) $(ECO_REGISTER_NAMES) $(ECO_NAMED_NETLIST)

eco-checks: eco-gds eco-views eco-synth eco-named-netlist
	$(ECO_MAKE) checks

eco-test-checks: eco-gds eco-views eco-synth eco-named-netlist
	$(ECO_MAKE) test-checks

eco-equiv: eco-synth eco-named-netlist
	$(ECO_MAKE) equiv

eco-report-spares: eco-layout
	$(ECO_MAKE) report-spares

# The pictures keep the SRAMs, the used spares and the touched nets' wires:
# the whole die, and the window of lanes 1 and 2's clusters (ECO_PICTURE_AREA,
# in um) as layout_window.png
ECO_PICTURE_AREA = 95 80 150 130

eco-picture: eco-layout
	LAYOUT_FIX='$(ECO_USED_SPARES) $(ECO_TOUCHED_NETS)' $(ECO_MAKE) picture PICTURE_DEF=$(ECO_PNR_DIR)/$(ECO_STAGE).def
	@mv $(ECO_PNR_DIR)/layout.png $(ECO_PNR_DIR)/layout_die.png
	LAYOUT_FIX='$(ECO_USED_SPARES) $(ECO_TOUCHED_NETS)' LAYOUT_AREA='$(ECO_PICTURE_AREA)' \
	  $(ECO_MAKE) picture PICTURE_DEF=$(ECO_PNR_DIR)/$(ECO_STAGE).def
	@mv $(ECO_PNR_DIR)/layout.png $(ECO_PNR_DIR)/layout_window.png
	@mv $(ECO_PNR_DIR)/layout_die.png $(ECO_PNR_DIR)/layout.png

# A used spare that the stage does not name must fail the spare report and
# the scan count: both run on the fixed layout with lane 0's spare flop left
# out of the list
ECO_UNNAMED_CASE = $(ECO_DIR)/checks/cases/unnamed_spare.txt

eco-test-report-spares: eco-layout
	@mkdir -p $(dir $(ECO_UNNAMED_CASE))
	@grep -v '^lane0 .* access_given5 register' $(ECO_USED_SPARES) > $(ECO_UNNAMED_CASE)
	@if $(MAKE) --no-print-directory $(ECO_LAYOUT_VARS) SPARES_USED=$(ECO_UNNAMED_CASE) report-spares \
	    PNR_REPORTS=$(dir $(ECO_UNNAMED_CASE)) > $(ECO_UNNAMED_CASE:.txt=.log) 2>&1; then \
	  echo "unnamed_spare: report passed, must fail"; exit 1; \
	elif grep -q '^FAIL spares/tied:' $(ECO_UNNAMED_CASE:.txt=.log); then \
	  echo "unnamed_spare: report fails as it must: $$(grep -m1 '^FAIL spares/tied:' $(ECO_UNNAMED_CASE:.txt=.log))"; \
	else \
	  echo "unnamed_spare: report fails, but not on spares/tied"; exit 1; \
	fi
	@if tclsh scripts/scan_flop_count.tcl $(ECO_DIR)/checks/scan/$(ECO_STAGE)/netlist.v $(ECO_UNNAMED_CASE) \
	    > $(ECO_UNNAMED_CASE:.txt=.scan.log) 2>&1; then \
	  echo "unnamed_spare: scan count passed, must fail"; exit 1; \
	else \
	  echo "unnamed_spare: scan count fails as it must: $$(head -n 1 $(ECO_UNNAMED_CASE:.txt=.scan.log))"; \
	fi

# The start check must refuse a DEF that is not release 2.0's
ECO_CHANGED_START = $(ECO_DIR)/checks/cases/changed_start.def

eco-test-start: $(ECO_START_DEF)
	@mkdir -p $(dir $(ECO_CHANGED_START))
	@sed '0,/^DESIGN /s/^\(DESIGN .*\)$$/\1\n# changed/' $(ECO_START_DEF) > $(ECO_CHANGED_START)
	@if env $(ECO_STAGE_ENV) RESULTS_DIR=$(dir $(ECO_CHANGED_START)) ECO_START_DEF=$(ECO_CHANGED_START) \
	    $(PNR_TOOL) -exit eco/zero_access.tcl > $(ECO_CHANGED_START:.def=.log) 2>&1; then \
	  echo "changed_start: the stage ran, must refuse"; exit 1; \
	elif grep -q '^zero_access: FAIL start:' $(ECO_CHANGED_START:.def=.log); then \
	  echo "changed_start: refused as it must: $$(grep -m1 '^zero_access: FAIL start:' $(ECO_CHANGED_START:.def=.log) | cut -c1-120)"; \
	else \
	  echo "changed_start: failed, but not on the start check"; exit 1; \
	fi

# Against release 2.0: the abstract's size, pins and pin shapes, and the
# masks, layer by layer on the flattened layouts and instance by instance,
# each with its bad cases
eco-compare: eco-gds eco-views
	$(ECO_MAKE) compare-abstract test-compare-abstract PREVIOUS_LEF=$(VIEWS_LEF)
	$(ECO_MAKE) compare-masks test-compare-masks PREVIOUS_GDS=$(GDS_FILE)

# Slack against release 2.0, endpoint by endpoint, on sign-off's own
# extraction of each layout, with the arrival at the clock leaves that took a
# spare flop. A report for the run record, made after both sign-off runs.
ECO_SLACKS_DIR = $(ECO_DIR)/slacks
BASE_PARASITICS ?= build/signoff/$(DESIGN_NAME)/parasitics
ECO_PARASITICS ?= build/signoff/$(DESIGN_NAME)_eco/parasitics

# $(call endpoint_slacks,def,parasitics,table)
endpoint_slacks = env $(PNR_ENV) SLACK_DEF=$(1) SLACK_SPEF_SLOW=$(2)/SS.spef SLACK_SPEF_FAST=$(2)/FF.spef \
  ENDPOINT_SLACKS=$(3) CLOCK_LEAVES=$(ECO_PNR_DIR)/reports/zero_access_clock_leaves.txt \
  $(PNR_TOOL) -exit scripts/endpoint_slacks.tcl > $(3:.txt=.log) 2>&1 || { tail -n 20 $(3:.txt=.log); exit 1; }

.PHONY: eco-slack-changes
eco-slack-changes:
	@test -f $(BASE_PARASITICS)/SS.spef -a -f $(ECO_PARASITICS)/SS.spef \
	  || { echo "eco-slack-changes: no sign-off parasitics in $(BASE_PARASITICS) and $(ECO_PARASITICS)"; exit 1; }
	@mkdir -p $(ECO_SLACKS_DIR)
	@$(call endpoint_slacks,$(ECO_START_DEF),$(BASE_PARASITICS),$(ECO_SLACKS_DIR)/release_2_0.txt)
	@$(call endpoint_slacks,$(ECO_PNR_DIR)/$(ECO_STAGE).def,$(ECO_PARASITICS),$(ECO_SLACKS_DIR)/release_2_1.txt)
	@python3 scripts/compare_slacks.py $(ECO_SLACKS_DIR)/release_2_0.txt $(ECO_SLACKS_DIR)/release_2_1.txt \
	  > $(ECO_SLACKS_DIR)/changes.txt
	@head -n 4 $(ECO_SLACKS_DIR)/changes.txt
