# The project's own checks, beside sign-off: scan shift, power-up from X,
# GDS layers, SLVT share, clock tree and equivalence

.PHONY: checks test-checks check-scan test-check-scan check-reset check-reset-synth check-reset-layout test-check-reset \
  check-gds test-check-gds check-slvt test-check-slvt check-clocks test-check-clocks equiv test-equiv

CHECKS_DIR ?= build/checks
SPARES_USED ?=
-include tools/verify.mk

checks: check-scan check-reset check-reset-synth check-reset-layout check-gds check-slvt check-clocks equiv check-abstract check-views

# Each bad input must fail its check on the item that it breaks
test-checks: test-open-items test-check-scan test-check-reset test-check-gds test-check-slvt test-check-clocks test-equiv test-check-abstract test-check-views

# Open items
# A failed own check stands open, as sign-off's own items do, where every
# item that it failed is listed in signoff/pending under the check's name
# (check-clocks-sram-arrivals, say). Under the release bars nothing may be
# open. The bad cases run the rule on a report with an item that the list
# does not hold, and on a listed one under the release bars.
OWN_CHECKS_RELEASE = $(if $(findstring --release,$(SIGNOFF_ARGS)),--release)
open_items = python3 scripts/open_items.py --check $(1) --report $(2) $(OWN_CHECKS_RELEASE)

.PHONY: test-open-items
test-open-items:
	@mkdir -p $(CHECKS_DIR)/open_items
	@printf 'FAIL sram-arrivals: listed\nFAIL window: not listed\n' > $(CHECKS_DIR)/open_items/unlisted.txt
	@printf 'FAIL sram-arrivals: listed\n' > $(CHECKS_DIR)/open_items/listed.txt
	@printf 'check-clocks-sram-arrivals  a listed item\n' > $(CHECKS_DIR)/open_items/pending
	@if python3 scripts/open_items.py --check check-clocks --report $(CHECKS_DIR)/open_items/unlisted.txt \
	    --pending $(CHECKS_DIR)/open_items/pending > $(CHECKS_DIR)/open_items/unlisted.log; then \
	  echo "open_items_unlisted: passed, must fail"; exit 1; \
	else echo "open_items_unlisted: fails as it must: $$(cat $(CHECKS_DIR)/open_items/unlisted.log)"; fi
	@if python3 scripts/open_items.py --check check-clocks --report $(CHECKS_DIR)/open_items/listed.txt \
	    --pending $(CHECKS_DIR)/open_items/pending --release > $(CHECKS_DIR)/open_items/release.log; then \
	  echo "open_items_release: passed, must fail"; exit 1; \
	else echo "open_items_release: fails as it must: $$(cat $(CHECKS_DIR)/open_items/release.log)"; fi

# Layout under check
# The latest numbered layout stage, unless CHECK_DEF names another. Its
# netlist is written from it, unless CHECK_NETLIST names one.
CHECK_LAYOUT_DIR ?= $(PNR_DIR)
CHECK_DEF ?= $(lastword $(sort $(wildcard $(CHECK_LAYOUT_DIR)/[0-9]_*.def)))
CHECK_NETLIST_FROM_DEF = $(CHECKS_DIR)/netlist/$(basename $(notdir $(CHECK_DEF))).v
CHECK_NETLIST ?= $(CHECK_NETLIST_FROM_DEF)
CHECK_NAME = $(basename $(notdir $(CHECK_NETLIST)))

SCAN_CHAIN_REPORT ?= $(CHECK_LAYOUT_DIR)/reports/scan_chains.txt
CHECK_GDS ?= $(firstword $(wildcard $(VIEWS_DIR)/$(DESIGN_NAME).gds $(CHECK_LAYOUT_DIR)/*.gds))
CHECK_SPEF_SLOW ?= $(wildcard $(basename $(CHECK_DEF)).spef)
CHECK_SPEF_FAST ?= $(CHECK_SPEF_SLOW)

CHECK_LAYOUT_ENV = TECH_LEF=$(TECH_LEF) SC_LEF='$(SC_LEF)' ADDITIONAL_LEFS='$(ADDITIONAL_LEFS)'
NO_LAYOUT = { echo "no layout DEF to check: build one (make place) or give CHECK_DEF"; exit 1; }
NEEDS_KIT = test -f $(TECH_LEF) -a -f $(SET_RC_TCL) || { echo "no run-time kit: make kit"; exit 1; }

# Only a netlist of the checks' own is made here; one that is named is taken
# as it stands
own_netlist = $(filter $(CHECK_NETLIST_FROM_DEF),$(1))
NO_NETLIST = { echo "no netlist $(1)"; exit 1; }

# The checks build no stage of synthesis or layout, so that they never
# rerun one under work. They take the DEF as it stands, and the netlist is
# written again whenever the DEF is newer.
$(CHECK_NETLIST_FROM_DEF): FORCE
	@test -f '$(CHECK_DEF)' || $(NO_LAYOUT)
	@$(NEEDS_KIT)
	@mkdir -p $(@D)
	@test $@ -nt '$(CHECK_DEF)' -a $@ -nt scripts/write_netlist.tcl \
	  || env $(CHECK_LAYOUT_ENV) NETLIST_DEF=$(CHECK_DEF) NETLIST_OUT=$@ \
	    $(PNR_TOOL) -exit scripts/write_netlist.tcl > $@.log 2>&1 || { tail -n 20 $@.log; rm -f $@; exit 1; }

# Scan shift
# Every chain shifts a pattern with scan_en high and both clocks at 10 ns,
# and must show it at scan_out after exactly the length that the stitching
# report gives, with the inversion of its QN-only flops.
# The check benches take the block's top and lane count as macros
CHECK_DEFINES = +define+KLOOF_DUT=$(DESIGN_NAME) +define+KLOOF_LANES=$(LANES)

SCAN_DIR = $(CHECKS_DIR)/scan
CELL_MODEL_LIBS = $(LVT_TT_LIB_FILES) $(SLVT_TT_LIB_FILES)
SCAN_MODELS = $(SCAN_DIR)/cells.v tests/models/clock_gates.sv tb/models/$(MACRO_NAME).sv

$(SCAN_DIR)/cells.v: $(CELL_MODEL_LIBS)
	@mkdir -p $(@D)
	@$(call CELL_MODELS,$(CELL_MODEL_LIBS),$@) > $@.log 2>&1 || { cat $@.log; rm -f $@; exit 1; }

# $(call scan_shift,netlist,folder)
# Spare flops stay off the chains (specification, Spare cells), so the count
# of scan flops that the chains must hold leaves them out. SPARES_USED names
# the spares that a metal fix uses; a clocked spare flop that it does not
# name fails the count.
scan_shift = mkdir -p $(2) \
  && tclsh scripts/strip_netlist.tcl $(1) $(2)/netlist.v '' > $(2)/strip.log \
  && grep '^chain ' $(SCAN_CHAIN_REPORT) > $(2)/chains.txt \
  && tclsh scripts/scan_flop_count.tcl $(2)/netlist.v $(SPARES_USED) > $(2)/scan_flops.txt \
  && printf '%s\n' $(CHECK_DEFINES) $(SCAN_MODELS) $(2)/netlist.v tests/scan/scan_shift_tb.sv > $(2)/files.f \
  && { $(call CHECK_SIM,scan_shift_tb,$(2)/files.f,+chains=$(2)/chains.txt \
         +scan_flops=$$(cat $(2)/scan_flops.txt)) > $(2)/scan.log 2>&1; \
       status=$$?; grep -E '$(CHECK_SIM_ERRORS)' $(2)/scan.log | head -n 8; grep '^SCAN' $(2)/scan.log; \
       test $$status -eq 0 && grep -q '^SCAN PASS' $(2)/scan.log; }

check-scan: $(call own_netlist,$(CHECK_NETLIST)) $(SCAN_DIR)/cells.v
	@test -f '$(CHECK_NETLIST)' || $(call NO_NETLIST,$(CHECK_NETLIST))
	@$(call scan_shift,$(CHECK_NETLIST),$(SCAN_DIR)/$(CHECK_NAME))

test-check-scan: $(call own_netlist,$(CHECK_NETLIST)) $(SCAN_DIR)/cells.v
	@test -f '$(CHECK_NETLIST)' || $(call NO_NETLIST,$(CHECK_NETLIST))
	@mkdir -p $(SCAN_DIR)/cut_link
	@tclsh tests/cases/scan_cut_link.tcl $(CHECK_NETLIST) $(SCAN_CHAIN_REPORT) $(SCAN_DIR)/cut_link/input.v 5
	@if $(call scan_shift,$(SCAN_DIR)/cut_link/input.v,$(SCAN_DIR)/cut_link) > /dev/null; then \
	  echo "scan_cut_link: passed, must fail"; exit 1; \
	elif grep -q 'chain 5: .*never known' $(SCAN_DIR)/cut_link/scan.log; then \
	  echo "scan_cut_link: fails as it must: $$(grep -m1 -o 'chain 5: .*' $(SCAN_DIR)/cut_link/scan.log)"; \
	else \
	  echo "scan_cut_link: fails, but not on chain 5"; exit 1; \
	fi

# Power-up from X
# The RTL starts with every register unknown, takes both resets at their
# minimum lengths, then a lookup and a seed commit right after the table
# clear. No output may be unknown once its domain's reset has acted.
RESET_DIR = $(CHECKS_DIR)/reset
RESET_MODELS = tests/models/clock_gates.sv tb/models/$(MACRO_NAME).sv

# $(call reset_x,design files,folder)
reset_x = mkdir -p $(2) \
  && printf '%s\n' $(CHECK_DEFINES) $(RESET_MODELS) $(1) tests/reset/reset_x_tb.sv > $(2)/files.f \
  && { $(call CHECK_SIM,reset_x_tb,$(2)/files.f,) > $(2)/reset.log 2>&1; \
       status=$$?; grep -E '$(CHECK_SIM_ERRORS)' $(2)/reset.log | head -n 8; grep -E '^(RESET|lanes|commit)' $(2)/reset.log; \
       test $$status -eq 0 && grep -q '^RESET PASS' $(2)/reset.log; }

check-reset:
	@$(call reset_x,$(RTL_FILES),$(RESET_DIR)/rtl)

# The synthesized netlist and the layout's netlist run the same bench on the
# kit's cell models. In the layout's netlist scan_out shows the last flop of
# each chain, so a chain that ends in a register without reset leaves its
# scan_out unknown until that register first loads.
RESET_NETLIST_FILES = $(SCAN_DIR)/cells.v rtl/kloof_pkg.sv

check-reset-synth: $(SCAN_DIR)/cells.v
	@test -f $(SYNTH_NETLIST) || { echo "no synthesized netlist: make synth"; exit 1; }
	@$(call reset_x,$(RESET_NETLIST_FILES) $(SYNTH_NETLIST),$(RESET_DIR)/synth)

check-reset-layout: $(call own_netlist,$(CHECK_NETLIST)) $(SCAN_DIR)/cells.v
	@test -f '$(CHECK_NETLIST)' || $(call NO_NETLIST,$(CHECK_NETLIST))
	@mkdir -p $(RESET_DIR)/$(CHECK_NAME)
	@tclsh scripts/strip_netlist.tcl $(CHECK_NETLIST) $(RESET_DIR)/$(CHECK_NAME)/netlist.v '' > /dev/null
	@$(call reset_x,$(RESET_NETLIST_FILES) $(RESET_DIR)/$(CHECK_NAME)/netlist.v,$(RESET_DIR)/$(CHECK_NAME))

RESET_CASE_FILE = rtl/kloof_engine.sv
RESET_CASE_REGISTER = command_held
RESET_CASE_COPY = $(RESET_DIR)/removed/$(notdir $(RESET_CASE_FILE))

test-check-reset:
	@mkdir -p $(dir $(RESET_CASE_COPY))
	@tclsh tests/cases/reset_removed.tcl $(RESET_CASE_FILE) $(RESET_CASE_REGISTER) $(RESET_CASE_COPY)
	@if $(call reset_x,$(patsubst $(RESET_CASE_FILE),$(RESET_CASE_COPY),$(RTL_FILES)),$(RESET_DIR)/removed) > /dev/null; then \
	  echo "reset_removed: passed, must fail"; exit 1; \
	elif grep -q 'mnt_cmd_ready is unknown' $(RESET_DIR)/removed/reset.log; then \
	  echo "reset_removed: fails as it must: $$(grep -m1 -o 'mnt_cmd_ready is unknown.*' $(RESET_DIR)/removed/reset.log)"; \
	else \
	  echo "reset_removed: fails, but not on mnt_cmd_ready"; exit 1; \
	fi

# GDS layers
# No shape may lie on a layer above M7, nor on one that the kit's layer map
# lacks. The bad case is a tiny GDS with one square on each of M1 to M7, made
# at run time, to which an M8 square is added.
GDS_DIR = $(CHECKS_DIR)/gds
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
LAYER_MAP = $(PLATFORM_DIR)/KLayout/asap7.lyp
check_gds = $(GDS_PYTHON) scripts/check_gds_layers.py --gds $(1) --layer-map $(LAYER_MAP) > $(2) 2>&1

check-gds:
	@test -n '$(CHECK_GDS)' || { echo "no GDS to check: build one (make gds) or give CHECK_GDS"; exit 1; }
	@mkdir -p $(GDS_DIR)
	@$(call check_gds,$(CHECK_GDS),$(GDS_DIR)/check.txt); status=$$?; \
	  grep -E '^(GDS|FAIL|layers)' $(GDS_DIR)/check.txt; exit $$status

test-check-gds:
	@mkdir -p $(GDS_DIR)/cases
	@$(GDS_PYTHON) tests/cases/make_gds_case.py $(GDS_DIR)/cases/m1_to_m7.gds
	@$(GDS_PYTHON) tests/cases/make_gds_case.py $(GDS_DIR)/cases/m8_added.gds --add 80/0
	@$(call check_gds,$(GDS_DIR)/cases/m1_to_m7.gds,$(GDS_DIR)/cases/m1_to_m7.txt) \
	  || { echo "m1_to_m7: fails, must pass"; cat $(GDS_DIR)/cases/m1_to_m7.txt; exit 1; }
	@echo "m1_to_m7: passes as it must"
	@if $(call check_gds,$(GDS_DIR)/cases/m8_added.gds,$(GDS_DIR)/cases/m8_added.txt); then \
	  echo "m8_added: passed, must fail"; exit 1; \
	elif grep -q '^FAIL 80/0 M8:' $(GDS_DIR)/cases/m8_added.txt; then \
	  echo "m8_added: fails as it must: $$(grep -m1 '^FAIL 80/0' $(GDS_DIR)/cases/m8_added.txt)"; \
	else \
	  echo "m8_added: fails, but not on M8"; exit 1; \
	fi

# SLVT share
# SLVT cells over all standard cells, taps, fill and decaps left out, at
# most 28%
SLVT_DIR = $(CHECKS_DIR)/slvt
SLVT_LIMIT_PCT = 28
check_slvt = tclsh scripts/check_slvt_share.tcl $(1) $(SLVT_LIMIT_PCT) '$(MACRO_NAME)' > $(2) 2>&1

check-slvt:
	@test -f '$(CHECK_DEF)' || $(NO_LAYOUT)
	@mkdir -p $(SLVT_DIR)
	@$(call check_slvt,$(CHECK_DEF),$(SLVT_DIR)/$(basename $(notdir $(CHECK_DEF))).txt); status=$$?; \
	  cat $(SLVT_DIR)/$(basename $(notdir $(CHECK_DEF))).txt; exit $$status

test-check-slvt:
	@mkdir -p $(SLVT_DIR)/cases
	@$(call check_slvt,tests/cases/slvt_at_limit.def,$(SLVT_DIR)/cases/slvt_at_limit.txt) \
	  || { echo "slvt_at_limit: fails, must pass"; cat $(SLVT_DIR)/cases/slvt_at_limit.txt; exit 1; }
	@echo "slvt_at_limit: passes as it must: $$(grep '^PASS' $(SLVT_DIR)/cases/slvt_at_limit.txt)"
	@if $(call check_slvt,tests/cases/slvt_over_limit.def,$(SLVT_DIR)/cases/slvt_over_limit.txt); then \
	  echo "slvt_over_limit: passed, must fail"; exit 1; \
	elif grep -q '^FAIL SLVT share' $(SLVT_DIR)/cases/slvt_over_limit.txt; then \
	  echo "slvt_over_limit: fails as it must: $$(grep '^FAIL' $(SLVT_DIR)/cases/slvt_over_limit.txt)"; \
	else \
	  echo "slvt_over_limit: fails, but not on the share"; exit 1; \
	fi

# Clock tree
# Latency and skew of every register at the slow and fast corners, on the
# stage's extracted parasitics where it has them. The bounds stand in the
# script.
CLOCK_DIR = $(CHECKS_DIR)/clocks
SRAM_CLOCK_REFERENCE = scripts/sram_clock_reference_$(DESIGN_NAME).txt
CLOCK_ENV = $(CHECK_LAYOUT_ENV) SLOW_LIB_FILES='$(SLOW_LIB_FILES)' FAST_LIB_FILES='$(FAST_LIB_FILES)' \
  SDC_FUNC=$(SDC_FUNC) CLK_PERIOD_PS=$(CLK_PERIOD_PS) SDC_FILES='$(SDC_FILES)' SET_RC_TCL=$(SET_RC_TCL)

# $(call check_clocks,def,slow spef,fast spef,report[,SRAM clock reference])
check_clocks = env $(CLOCK_ENV) CHECK_DEF=$(1) CHECK_SPEF_SLOW='$(2)' CHECK_SPEF_FAST='$(3)' CLOCK_REPORT=$(4) \
  SRAM_CLOCK_REFERENCE=$(or $(5),$(SRAM_CLOCK_REFERENCE)) $(PNR_TOOL) -exit scripts/check_clocks.tcl > $(4:.txt=.log) 2>&1

check-clocks:
	@test -f '$(CHECK_DEF)' || $(NO_LAYOUT)
	@$(NEEDS_KIT)
	@mkdir -p $(CLOCK_DIR)
	@$(call check_clocks,$(CHECK_DEF),$(CHECK_SPEF_SLOW),$(CHECK_SPEF_FAST),$(CLOCK_DIR)/$(basename $(notdir $(CHECK_DEF))).txt); \
	  status=$$?; cat $(CLOCK_DIR)/$(basename $(notdir $(CHECK_DEF))).txt 2>/dev/null \
	  || tail -n 20 $(CLOCK_DIR)/$(basename $(notdir $(CHECK_DEF))).log; \
	  if [ $$status -ne 0 ]; then $(call open_items,check-clocks,$(CLOCK_DIR)/$(basename $(notdir $(CHECK_DEF))).txt); fi

# SRAM clock reference
# The check holds each SRAM's clock arrival and slew to those of the last
# release's routed layout, timed from that layout's own extraction. The
# tables are written from the release's build folder (RELEASE_BUILD), where
# each block's layout stands as it does under build/, and committed.
.PHONY: sram-clock-reference
RELEASE_BUILD ?=
SRAM_CLOCK_RELEASE_RUN = run release-7, commit fdffddd
RELEASE_FINAL_DEF = $(patsubst build/%,$(RELEASE_BUILD)/%,$(FINAL_DEF))

sram-clock-reference:
	@test -n '$(RELEASE_BUILD)' || { echo "give RELEASE_BUILD, the last release's build folder"; exit 1; }
	@test -f $(RELEASE_FINAL_DEF) -a -f $(basename $(RELEASE_FINAL_DEF)).spef \
	  || { echo "no $(RELEASE_FINAL_DEF) with its extraction"; exit 1; }
	@$(NEEDS_KIT)
	@mkdir -p $(CLOCK_DIR)
	@env $(CLOCK_ENV) CHECK_DEF=$(RELEASE_FINAL_DEF) CHECK_SPEF_SLOW=$(basename $(RELEASE_FINAL_DEF)).spef \
	  CHECK_SPEF_FAST=$(basename $(RELEASE_FINAL_DEF)).spef REFERENCE_RUN='$(SRAM_CLOCK_RELEASE_RUN)' \
	  SRAM_CLOCK_REFERENCE=$(SRAM_CLOCK_REFERENCE) \
	  $(PNR_TOOL) -exit scripts/write_sram_clock_reference.tcl > $(CLOCK_DIR)/sram_clock_reference.log 2>&1 \
	  || { tail -n 20 $(CLOCK_DIR)/sram_clock_reference.log; exit 1; }
	@grep '^write_sram_clock_reference' $(CLOCK_DIR)/sram_clock_reference.log

# The first bad case puts 48 buffers in front of one register's clock pin of
# a layout that has a clock tree, and the second hangs an SRAM's clock gate
# on a net that leads to port registers. The stage's extraction lacks the new
# nets, so these copies' parasitics are estimated. The third moves the same
# SRAM's clock gate 60 um away from its pin on the stage's database, routes
# its nets again and extracts the copy. It is held to a reference written
# from the layout itself, so that the moved gate is the only difference
# whether or not the layout meets the last release's.
# Bad cases: a register made late, and an SRAM whose write gate's net leads
# to port registers, with its clock gate hung on that net again or moved away
CLOCK_CASE_REGISTER ?= frame_cycle[0]$$_SDFF_PP0_
CLOCK_CASE_SRAM ?= g_rep[4].u_way1.u_bank0.u_macro
CLOCK_CASE_ENV = CASE_REGISTER='$(CLOCK_CASE_REGISTER)' CASE_SRAM='$(CLOCK_CASE_SRAM)'
clock_case_pattern = $(subst .,\.,$(subst [,\[,$(subst ],\],$(1))))

test-check-clocks:
	@test -f '$(CHECK_DEF)' || $(NO_LAYOUT)
	@$(NEEDS_KIT)
	@mkdir -p $(CLOCK_DIR)/cases
	@env $(CHECK_LAYOUT_ENV) $(CLOCK_CASE_ENV) CHECK_DEF=$(CHECK_DEF) CASE_DEF=$(CLOCK_DIR)/cases/late_register.def \
	  $(PNR_TOOL) -exit tests/cases/clock_late_register.tcl > $(CLOCK_DIR)/cases/late_register.make.log 2>&1 \
	  || { echo "clock_late_register: the bad copy could not be made"; tail -n 5 $(CLOCK_DIR)/cases/late_register.make.log; exit 1; }
	@if $(call check_clocks,$(CLOCK_DIR)/cases/late_register.def,,,$(CLOCK_DIR)/cases/late_register.txt); then \
	  echo "clock_late_register: passed, must fail"; exit 1; \
	elif grep -q '^FAIL clk/slow/latency: .*$(call clock_case_pattern,$(firstword $(subst $$, ,$(CLOCK_CASE_REGISTER))))' $(CLOCK_DIR)/cases/late_register.txt; then \
	  echo "clock_late_register: fails as it must: $$(grep -m1 '^FAIL clk/slow/latency' $(CLOCK_DIR)/cases/late_register.txt)"; \
	else \
	  echo "clock_late_register: fails, but not on $(CLOCK_CASE_REGISTER)"; grep '^FAIL' $(CLOCK_DIR)/cases/late_register.txt; exit 1; \
	fi
	@env $(CHECK_LAYOUT_ENV) $(CLOCK_CASE_ENV) CHECK_DEF=$(CHECK_DEF) CASE_DEF=$(CLOCK_DIR)/cases/sram_on_port_branch.def \
	  $(PNR_TOOL) -exit tests/cases/clock_sram_on_port_branch.tcl > $(CLOCK_DIR)/cases/sram_on_port_branch.make.log 2>&1 \
	  || { echo "clock_sram_on_port_branch: the bad copy could not be made"; tail -n 5 $(CLOCK_DIR)/cases/sram_on_port_branch.make.log; exit 1; }
	@if $(call check_clocks,$(CLOCK_DIR)/cases/sram_on_port_branch.def,,,$(CLOCK_DIR)/cases/sram_on_port_branch.txt); then \
	  echo "clock_sram_on_port_branch: passed, must fail"; exit 1; \
	elif grep -q '^FAIL sram-clocks: .*$(call clock_case_pattern,$(CLOCK_CASE_SRAM))' $(CLOCK_DIR)/cases/sram_on_port_branch.txt; then \
	  echo "clock_sram_on_port_branch: fails as it must: $$(grep -m1 '^FAIL sram-clocks' $(CLOCK_DIR)/cases/sram_on_port_branch.txt)"; \
	else \
	  echo "clock_sram_on_port_branch: fails, but not on $(CLOCK_CASE_SRAM)"; grep '^FAIL' $(CLOCK_DIR)/cases/sram_on_port_branch.txt; exit 1; \
	fi
	@env $(PNR_ENV) $(ECO_ENV) $(CLOCK_CASE_ENV) CASE_ODB=$(basename $(CHECK_DEF)).odb \
	  CASE_DEF=$(CLOCK_DIR)/cases/sram_gate_moved.def CASE_SPEF=$(CLOCK_DIR)/cases/sram_gate_moved.spef \
	  $(PNR_TOOL) -exit tests/cases/clock_sram_gate_moved.tcl > $(CLOCK_DIR)/cases/sram_gate_moved.make.log 2>&1 \
	  || { echo "clock_sram_gate_moved: the bad copy could not be made"; tail -n 5 $(CLOCK_DIR)/cases/sram_gate_moved.make.log; exit 1; }
	@env $(CLOCK_ENV) CHECK_DEF=$(CHECK_DEF) CHECK_SPEF_SLOW=$(CHECK_SPEF_SLOW) CHECK_SPEF_FAST=$(CHECK_SPEF_FAST) \
	  REFERENCE_RUN='the layout under check' SRAM_CLOCK_REFERENCE=$(CLOCK_DIR)/cases/sram_reference.txt \
	  $(PNR_TOOL) -exit scripts/write_sram_clock_reference.tcl > $(CLOCK_DIR)/cases/sram_reference.log 2>&1 \
	  || { echo "clock_sram_gate_moved: no reference from the layout"; tail -n 5 $(CLOCK_DIR)/cases/sram_reference.log; exit 1; }
	@if $(call check_clocks,$(CLOCK_DIR)/cases/sram_gate_moved.def,$(CLOCK_DIR)/cases/sram_gate_moved.spef,$(CLOCK_DIR)/cases/sram_gate_moved.spef,$(CLOCK_DIR)/cases/sram_gate_moved.txt,$(CLOCK_DIR)/cases/sram_reference.txt); then \
	  echo "clock_sram_gate_moved: passed, must fail"; exit 1; \
	elif grep -q '^FAIL sram-arrivals: [^;]*worst first: $(call clock_case_pattern,$(CLOCK_CASE_SRAM)) ' $(CLOCK_DIR)/cases/sram_gate_moved.txt; then \
	  echo "clock_sram_gate_moved: fails as it must: $$(grep -m1 '^FAIL sram-arrivals' $(CLOCK_DIR)/cases/sram_gate_moved.txt)"; \
	else \
	  echo "clock_sram_gate_moved: fails, but not on $(CLOCK_CASE_SRAM)"; grep '^FAIL' $(CLOCK_DIR)/cases/sram_gate_moved.txt; exit 1; \
	fi

# Equivalence
# The layout's netlist against the RTL, with scan_en held low and the scan
# outputs taken off both, guided by the synthesis stages. Only a proof passes.
EQUIV_DIR = $(CHECKS_DIR)/equiv
EQUIV_NETLIST ?= $(CHECK_NETLIST)
EQUIV_NAME = $(basename $(notdir $(EQUIV_NETLIST)))
EQUIV_CLOCKS = clk ring_clk
EQUIV_HELD_LOW = scan_en
EQUIV_REMOVED_PORTS = scan_out
EQUIV_HINTS = $(SYNTH_DIR)/stages
NEEDS_HINTS = test -d $(EQUIV_HINTS) || { echo "no synthesis stages in $(EQUIV_HINTS): make synth"; exit 1; }

equiv: $(call own_netlist,$(EQUIV_NETLIST))
	@test -f '$(EQUIV_NETLIST)' || $(call NO_NETLIST,$(EQUIV_NETLIST))
	@$(NEEDS_HINTS)
	@$(call EQUIV_RUN,$(EQUIV_NETLIST),$(EQUIV_DIR)/$(EQUIV_NAME))

# One AND gate of the netlist becomes an OR gate
test-equiv: $(call own_netlist,$(EQUIV_NETLIST))
	@test -f '$(EQUIV_NETLIST)' || $(call NO_NETLIST,$(EQUIV_NETLIST))
	@$(NEEDS_HINTS)
	@mkdir -p $(EQUIV_DIR)/gate_changed
	@tclsh tests/cases/equiv_gate_changed.tcl $(EQUIV_NETLIST) $(EQUIV_DIR)/gate_changed.v AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L
	@if $(call EQUIV_RUN,$(EQUIV_DIR)/gate_changed.v,$(EQUIV_DIR)/gate_changed); then \
	  echo "equiv_gate_changed: passed, must fail"; exit 1; \
	elif test "$$(cat $(EQUIV_DIR)/gate_changed/exit)" = 1; then \
	  echo "equiv_gate_changed: fails as it must, not equivalent (exit 1)"; \
	else \
	  echo "equiv_gate_changed: no verdict of inequality (exit $$(cat $(EQUIV_DIR)/gate_changed/exit))"; exit 1; \
	fi

# Hand-off views
# The abstract is held to the floorplan's pin, supply and keep-out rules
# against the layout that it was written from.
ABSTRACT_DIR = $(CHECKS_DIR)/abstract
VIEWS_LEF = $(VIEWS_DIR)/$(DESIGN_NAME).lef
NO_VIEWS = { echo "no hand-off views: make views"; exit 1; }
check_abstract = $(GDS_PYTHON) scripts/check_abstract.py --lef $(1) --def $(FINAL_DEF) > $(2) 2>&1

.PHONY: check-abstract test-check-abstract check-views test-check-views

check-abstract:
	@test -f $(VIEWS_LEF) || $(NO_VIEWS)
	@test -f $(FINAL_DEF) || $(NO_LAYOUT)
	@mkdir -p $(ABSTRACT_DIR)
	@$(call check_abstract,$(VIEWS_LEF),$(ABSTRACT_DIR)/check.txt); status=$$?; \
	  cat $(ABSTRACT_DIR)/check.txt; exit $$status

# Each case edits a copy of the abstract and names the item that must fail
test-check-abstract:
	@test -f $(VIEWS_LEF) || $(NO_VIEWS)
	@test -f $(FINAL_DEF) || $(NO_LAYOUT)
	@mkdir -p $(ABSTRACT_DIR)/cases
	@status=0; \
	for script in tests/cases/abstract_*.py; do \
	  case=$$(basename $$script .py); \
	  expected=$$(sed -n 's/^EXPECTED_FAILURE = "\(.*\)"$$/\1/p' $$script); \
	  if ! $(GDS_PYTHON) $$script $(VIEWS_LEF) $(ABSTRACT_DIR)/cases/$$case.lef; then \
	    echo "$$case: the bad copy could not be made"; status=1; continue; \
	  fi; \
	  if $(call check_abstract,$(ABSTRACT_DIR)/cases/$$case.lef,$(ABSTRACT_DIR)/cases/$$case.txt); then \
	    echo "$$case: passed, must fail"; status=1; \
	  elif grep -q "^FAIL $$expected:" $(ABSTRACT_DIR)/cases/$$case.txt; then \
	    echo "$$case: fails as it must: $$(grep -m1 "^FAIL $$expected:" $(ABSTRACT_DIR)/cases/$$case.txt | cut -c1-150)"; \
	  else \
	    echo "$$case: fails, but not on $$expected"; status=1; \
	  fi; \
	done; exit $$status

# Drop-in for an earlier release
# The abstract must have the earlier abstract's size, pins and pin shapes.
# PREVIOUS_LEF names that abstract, by default release 2.1's, which make
# builds from release 2.1's commit in a folder of its own with that commit's
# own Makefile. The sub-make is kept away from this checkout's git data, so
# that it lists its own sources. The bad case moves one pin of a copy of the
# new abstract, which must then fail against the new abstract itself.
.PHONY: compare-abstract test-compare-abstract previous-abstract

# Release checks of every block: its abstract against the release it
# replaces, and its routed DEF against release 5.0's recorded digest
RELEASE_CHECKS ?= compare-abstract test-compare-abstract check-release-def test-check-release-def

# The five-lane block replaces release 2.1, whose Makefile builds its views
# with eco-views. A derivative names its own earlier release in its settings.
PREVIOUS_RELEASE ?= 2b960f2
PREVIOUS_TARGET ?= eco-views
PREVIOUS_DIR = $(if $(BLOCK_BUILD_DIR),$(BLOCK_BUILD_DIR),build)/previous
PREVIOUS_VIEWS_LEF ?= build/eco/views/$(DESIGN_NAME).lef
PREVIOUS_LEF ?= $(PREVIOUS_DIR)/$(PREVIOUS_VIEWS_LEF)

$(PREVIOUS_DIR)/$(PREVIOUS_VIEWS_LEF):
	rm -rf $(PREVIOUS_DIR)
	mkdir -p $(PREVIOUS_DIR)
	git archive $(PREVIOUS_RELEASE) | tar -x -C $(PREVIOUS_DIR)
	@echo "release $(PREVIOUS_RELEASE) views, log in $(PREVIOUS_DIR)/views.log"
	@env GIT_DIR=/nonexistent $(MAKE) --no-print-directory -C $(PREVIOUS_DIR) $(PREVIOUS_TARGET) NUM_THREADS=$(NUM_THREADS) \
	  > $(PREVIOUS_DIR)/views.log 2>&1 || { tail -n 30 $(PREVIOUS_DIR)/views.log; exit 1; }

previous-abstract: $(PREVIOUS_LEF)

compare-abstract: $(PREVIOUS_LEF)
	@test -n '$(PREVIOUS_LEF)' || { echo "compare-abstract: PREVIOUS_LEF names no earlier abstract"; exit 1; }
	@test -f $(VIEWS_LEF) || $(NO_VIEWS)
	@mkdir -p $(ABSTRACT_DIR)
	@$(GDS_PYTHON) scripts/check_abstract.py --lef $(VIEWS_LEF) --def $(FINAL_DEF) --previous $(PREVIOUS_LEF) \
	  > $(ABSTRACT_DIR)/previous.txt 2>&1; status=$$?; grep -E '^(ok   previous|FAIL|ABSTRACT)' $(ABSTRACT_DIR)/previous.txt; exit $$status

test-compare-abstract:
	@test -f $(VIEWS_LEF) || $(NO_VIEWS)
	@mkdir -p $(ABSTRACT_DIR)/cases
	@$(GDS_PYTHON) tests/cases/abstract_pin_wrong_edge.py $(VIEWS_LEF) $(ABSTRACT_DIR)/cases/previous_pin_moved.lef
	@if $(GDS_PYTHON) scripts/check_abstract.py --lef $(ABSTRACT_DIR)/cases/previous_pin_moved.lef --def $(FINAL_DEF) \
	    --previous $(VIEWS_LEF) > $(ABSTRACT_DIR)/cases/previous_pin_moved.txt 2>&1; then \
	  echo "previous_pin_moved: passed, must fail"; exit 1; \
	elif grep -q '^FAIL previous/shapes:' $(ABSTRACT_DIR)/cases/previous_pin_moved.txt; then \
	  echo "previous_pin_moved: fails as it must: $$(grep -m1 '^FAIL previous/shapes:' $(ABSTRACT_DIR)/cases/previous_pin_moved.txt)"; \
	else \
	  echo "previous_pin_moved: fails, but not on previous/shapes"; exit 1; \
	fi

# Masks against an earlier release
# A metal-only release keeps every front-end layer of the flattened layout
# and every instance of the top cell, vias aside. PREVIOUS_GDS names the
# earlier release's GDS, and MASKS_GDS the new one.
.PHONY: compare-masks test-compare-masks

MASKS_DIR = $(CHECKS_DIR)/masks
MASKS_GDS ?= $(GDS_FILE)
MASKS_THREADS = 4
SLVT_CELL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
NO_MASKS_GDS = { echo "no GDS $(MASKS_GDS): build one (make gds) or give MASKS_GDS"; exit 1; }
KIT_LAYER_MAP = $(PDK_ROOT)/asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap
compare_masks = $(GDS_PYTHON) scripts/compare_masks.py --previous $(1) --new $(2) --layer-map $(LAYER_MAP) \
  --kit-layer-map $(KIT_LAYER_MAP) \
  --threads $(MASKS_THREADS) > $(3) 2>&1

compare-masks:
	@test -n '$(PREVIOUS_GDS)' || { echo "compare-masks: PREVIOUS_GDS names no earlier GDS"; exit 1; }
	@test -f '$(PREVIOUS_GDS)' || { echo "compare-masks: no GDS $(PREVIOUS_GDS)"; exit 1; }
	@test -f '$(MASKS_GDS)' || $(NO_MASKS_GDS)
	@mkdir -p $(MASKS_DIR)
	@$(call compare_masks,$(PREVIOUS_GDS),$(MASKS_GDS),$(MASKS_DIR)/previous.txt); status=$$?; \
	  grep -E '^(front-end|previous|new|XOR|FAIL|     only|changed layers|instances|MASKS)' $(MASKS_DIR)/previous.txt; \
	  grep -q '^MASKS' $(MASKS_DIR)/previous.txt || tail -n 5 $(MASKS_DIR)/previous.txt; exit $$status

# Each case edits a copy of the new GDS, which must then fail against the new
# GDS itself on every item named. A square on SRAMVT and an instance swapped
# for its SLVT twin are the faults that a comparison of the top cell's shapes,
# or one that took the front-end layers by number, would let through. The
# same instance mirrored on its origin, or moved by one site, changes only its
# orientation or its place. The cell outline layer is no mask, but it must
# not change either. A square on M3 with a via on it must pass with M3 listed.
# $(call masks_bad_case,case,quoted items)
masks_bad_case = if $(call compare_masks,$(MASKS_GDS),$(MASKS_DIR)/cases/$(1).gds,$(MASKS_DIR)/cases/$(1).txt); then \
    echo "$(1): passed, must fail"; exit 1; \
  fi; \
  for item in $(2); do \
    grep -q "^FAIL $$item:" $(MASKS_DIR)/cases/$(1).txt || { echo "$(1): fails, but not on $$item"; exit 1; }; \
    echo "$(1): fails as it must: $$(grep -m1 "^FAIL $$item:" $(MASKS_DIR)/cases/$(1).txt | cut -c1-150)"; \
  done

test-compare-masks:
	@test -f '$(MASKS_GDS)' || $(NO_MASKS_GDS)
	@mkdir -p $(MASKS_DIR)/cases
	@$(GDS_PYTHON) tests/cases/masks_frontend_shape.py $(MASKS_GDS) $(MASKS_DIR)/cases/metal_shape.gds --layer 30/0 --via \
	  > $(MASKS_DIR)/cases/metal_shape.log || { echo "metal_shape: the copy could not be made"; exit 1; }
	@$(call compare_masks,$(MASKS_GDS),$(MASKS_DIR)/cases/metal_shape.gds,$(MASKS_DIR)/cases/metal_shape.txt) \
	  || { echo "metal_shape: fails, must pass"; grep '^FAIL' $(MASKS_DIR)/cases/metal_shape.txt; exit 1; }
	@grep -q '^changed layers: .*M3 30/0' $(MASKS_DIR)/cases/metal_shape.txt \
	  || { echo "metal_shape: passes, but M3 is not listed as changed"; exit 1; }
	@echo "metal_shape: passes as it must: $$(grep '^changed layers' $(MASKS_DIR)/cases/metal_shape.txt)"
	@$(GDS_PYTHON) tests/cases/masks_frontend_shape.py $(MASKS_GDS) $(MASKS_DIR)/cases/frontend_shape.gds \
	  > $(MASKS_DIR)/cases/frontend_shape.log || { echo "frontend_shape: the bad copy could not be made"; exit 1; }
	@$(call masks_bad_case,frontend_shape,'layer 110/0 SRAMVT')
	@$(GDS_PYTHON) tests/cases/masks_frontend_shape.py $(MASKS_GDS) $(MASKS_DIR)/cases/outline_shape.gds --layer 100/0 \
	  > $(MASKS_DIR)/cases/outline_shape.log || { echo "outline_shape: the bad copy could not be made"; exit 1; }
	@$(call masks_bad_case,outline_shape,'layer 100/0 BOUNDARY')
	@$(GDS_PYTHON) tests/cases/masks_slvt_swap.py $(MASKS_GDS) $(SLVT_CELL_GDS) $(MASKS_DIR)/cases/slvt_swap.gds \
	  > $(MASKS_DIR)/cases/slvt_swap.log || { echo "slvt_swap: the bad copy could not be made"; exit 1; }
	@$(call masks_bad_case,slvt_swap,'instances' 'layer 97/0 SLVT' 'layer 98/0 LVT')
	@for edit in mirror move; do \
	  $(GDS_PYTHON) tests/cases/masks_slvt_swap.py $(MASKS_GDS) $(SLVT_CELL_GDS) $(MASKS_DIR)/cases/instance_$$edit.gds \
	    --edit $$edit > $(MASKS_DIR)/cases/instance_$$edit.log || { echo "instance_$$edit: the bad copy could not be made"; exit 1; }; \
	done
	@$(call masks_bad_case,instance_mirror,'instances')
	@$(call masks_bad_case,instance_move,'instances')

# Views against the layout
# Port slacks of every port group, at both corners of each mode and grade,
# from two sessions of OpenROAD's timer. The layout session reads the routed
# DEF, the views' extraction of it and the grade's committed constraints.
# The views session reads only the views: netlist, SPEF and the grade's
# standalone constraints. Both read the same Liberty, cells and parasitic
# values, so they differ only in the register that each budget counts from,
# which the layout session picks afresh. Each pick lies within a fraction of
# a picosecond of the mean arrival, and on a rebuild of the signoff-4 layout
# the two sessions differed by at most 0.05 ps in func and 0.28 ps in shift,
# so the tolerance is 1 ps. That still catches a budget that is 1 ps off.
VIEWS_CHECK_DIR = $(CHECKS_DIR)/views
VIEWS_SLACK_TOLERANCE_PS = 1.0
LAYOUT_SPEF = $(VIEWS_SPEF_SLOW)

# $(call views_table,grade,source,mode)
views_table = $(VIEWS_CHECK_DIR)/$(1)/$(2)_$(3).txt
VIEWS_TABLES = $(foreach grade,$(GRADES),$(foreach mode,$(MODES),\
  $(call views_table,$(grade),layout,$(mode)) $(call views_table,$(grade),views,$(mode))))

LAYOUT_TIMING_ENV = $(CHECK_LAYOUT_ENV) DESIGN_NAME=$(DESIGN_NAME) \
  SLOW_LIB_FILES='$(VIEWS_SLOW_LIB_FILES)' FAST_LIB_FILES='$(VIEWS_FAST_LIB_FILES)' \
  LAYOUT_DEF=$(FINAL_DEF) LAYOUT_SPEF=$(LAYOUT_SPEF)
LAYOUT_TIMING = $(LAYOUT_TIMING_TOOL) -no_splash -threads $(TIMING_SESSION_THREADS) -exit

# $(call views_slacks,mode,standalone sdc,table,log)
views_slacks = env $(VIEWS_TIMING_ENV) PORT_SLACK_SOURCE=views PORT_SLACK_MODE=$(1) SDC_MODE=$(2) PORT_SLACKS=$(3) \
  $(VIEWS_TIMING) scripts/port_slacks.tcl > $(4) 2>&1 || { tail -n 20 $(4); rm -f $(3); exit 1; }

# $(call layout_slacks,mode,committed sdc,table,log,parasitics settings)
layout_slacks = env $(LAYOUT_TIMING_ENV) $(5) PORT_SLACK_SOURCE=layout PORT_SLACK_MODE=$(1) SDC_MODE=$(2) PORT_SLACKS=$(3) \
  $(LAYOUT_TIMING) scripts/port_slacks.tcl > $(4) 2>&1 || { tail -n 20 $(4); rm -f $(3); exit 1; }

# Views against the sign-off extraction
# A measurement, not a check. The layout session runs again on sign-off's
# own extraction of the layout, SS.spef at the slow corner and FF.spef at the
# fast one, and its port slacks are set against the views' tables.
# SIGNOFF_PARASITICS_GRADE names the folder of each grade, by default where
# make signoff leaves that grade's configuration. The views are extracted as
# sign-off extracts, so the two agree while sign-off's extraction stays as it
# is. No bound is set, and the figures are those of run views-2.
$(foreach grade,$(GRADES),$(eval SIGNOFF_PARASITICS_$(grade) ?= build/signoff/$(grade)/parasitics))
no_signoff_parasitics = { echo "no SS.spef and FF.spef in '$(1)': give SIGNOFF_PARASITICS_$(2)"; exit 1; }
SIGNOFF_SLACK_TABLES = $(foreach grade,$(GRADES),$(foreach mode,$(MODES),\
  $(call views_table,$(grade),signoff,$(mode)) $(call views_table,$(grade),views,$(mode))))

# Tables of one grade and mode
# $(call views_table_rules,grade,mode)
define views_table_rules
$(call views_table,$(1),layout,$(2)): $(MENDED_LIB_FILES) FORCE
	@test -f $(FINAL_DEF) || $(NO_LAYOUT)
	@test -f $(VIEWS_SPEF_SLOW) -a -f $(VIEWS_SPEF_FAST) || $(NO_VIEWS)
	@$(NEEDS_KIT)
	@mkdir -p $$(@D)
	@$(call layout_slacks,$(2),$(call grade_sdc,$(1),$(2)),$$@,$$(@:.txt=.log),LAYOUT_SPEF_FAST=$(VIEWS_SPEF_FAST))

$(call views_table,$(1),views,$(2)): $(MENDED_LIB_FILES) FORCE
	@test -f $(call standalone_sdc,$(1),$(2)) || $(NO_VIEWS)
	@mkdir -p $$(@D)
	@$(call views_slacks,$(2),$(call standalone_sdc,$(1),$(2)),$$@,$$(@:.txt=.log))

$(call views_table,$(1),signoff,$(2)): $(MENDED_LIB_FILES) FORCE
	@test -f '$$(SIGNOFF_PARASITICS_$(1))/SS.spef' -a -f '$$(SIGNOFF_PARASITICS_$(1))/FF.spef' \
	  || $(call no_signoff_parasitics,$$(SIGNOFF_PARASITICS_$(1)),$(1))
	@test -f $(FINAL_DEF) || $(NO_LAYOUT)
	@$(NEEDS_KIT)
	@mkdir -p $$(@D)
	@$(call layout_slacks,$(2),$(call grade_sdc,$(1),$(2)),$$@,$$(@:.txt=.log),\
	  LAYOUT_SPEF_SLOW=$$(SIGNOFF_PARASITICS_$(1))/SS.spef LAYOUT_SPEF_FAST=$$(SIGNOFF_PARASITICS_$(1))/FF.spef)
endef
$(foreach grade,$(GRADES),$(foreach mode,$(MODES),$(eval $(call views_table_rules,$(grade),$(mode)))))

# $(call check_views,grade,netlist,fast liberty,the grade's fast liberty,func sdc,slack table options,report)
# Each standalone file must come from the constraints that the grade's
# sign-off configuration gives its mode, and the Liberty views must match,
# within a rounding of the last digits, the set written from the grade's
# own constraints.
VIEWS_LIBERTY_TOLERANCE = 0.001
check_views = $(GDS_PYTHON) scripts/check_views.py --design $(DESIGN_NAME) --def $(FINAL_DEF) \
  --netlist $(2) --physical-only '$(PHYSICAL_ONLY_CELLS)' \
  --liberty $(call view_liberty,slow) $(3) --liberty-at-grade $(call grade_liberty,$(1),slow) $(4) \
  --liberty-tolerance $(VIEWS_LIBERTY_TOLERANCE) --configuration signoff/$(1).toml \
  --sdc func $(5) --sdc shift $(call standalone_sdc,$(1),shift) \
  $(6) --tolerance $(VIEWS_SLACK_TOLERANCE_PS) > $(7) 2>&1

# $(call slack_pair,grade,mode)
slack_pair = --slacks $(call views_table,$(1),layout,$(2)) $(call views_table,$(1),views,$(2))

check-views: $(VIEWS_TABLES)
	@test -f $(call view_liberty,slow) $(foreach file,$(GRADE_LIBERTY_FILES),-a -f $(file)) || $(NO_VIEWS)
	@status=0; \
	$(foreach grade,$(GRADES),echo "grade $(grade)"; \
	  $(call check_views,$(grade),$(VIEWS_DIR)/$(DESIGN_NAME).v,$(call view_liberty,fast),$(call grade_liberty,$(grade),fast),\
	    $(call standalone_sdc,$(grade),func),$(foreach mode,$(MODES),$(call slack_pair,$(grade),$(mode))),\
	    $(VIEWS_CHECK_DIR)/$(grade)/check.txt) || status=1; \
	  cat $(VIEWS_CHECK_DIR)/$(grade)/check.txt;) \
	exit $$status

# Each case spoils one view, named by VIEW in its script, and names the item
# that must fail. Every case runs at each grade. A spoilt func constraint
# file is timed again.
test-check-views: $(foreach grade,$(GRADES),$(call views_table,$(grade),layout,func) $(call views_table,$(grade),views,func))
	@status=0; \
	for grade in $(GRADES); do \
	  mkdir -p $(VIEWS_CHECK_DIR)/cases/$$grade; \
	  for script in tests/cases/views_*.py; do \
	    case=$$(basename $$script .py); bad=$(VIEWS_CHECK_DIR)/cases/$$grade/$$case; \
	    expected=$$(sed -n 's/^EXPECTED_FAILURE = "\(.*\)"$$/\1/p' $$script); \
	    view=$$(sed -n 's/^VIEW = "\(.*\)"$$/\1/p' $$script); \
	    netlist=$(VIEWS_DIR)/$(DESIGN_NAME).v; fast=$(call view_liberty,fast); grade_fast=$(call grade_liberty,$$grade,fast); \
	    sdc=$(call standalone_sdc,$$grade,func); slacks="$(call slack_pair,$$grade,func)"; \
	    case $$view in \
	      netlist) source=$$netlist; netlist=$$bad.v; copy=$$netlist;; \
	      liberty_fast) source=$$fast; fast=$$bad.lib; copy=$$fast;; \
	      liberty_grade) source=$$grade_fast; grade_fast=$$bad.lib; copy=$$grade_fast;; \
	      sdc_func) source=$$sdc; sdc=$$bad.sdc; copy=$$sdc;; \
	      *) echo "$$grade $$case: no view $$view"; status=1; continue;; \
	    esac; \
	    if ! $(GDS_PYTHON) $$script $$source $$copy; then \
	      echo "$$grade $$case: the bad copy could not be made"; status=1; continue; \
	    fi; \
	    if test $$view = sdc_func; then \
	      ( $(call views_slacks,func,$$sdc,$$bad.slacks.txt,$$bad.slacks.log) ) \
	        || { echo "$$grade $$case: the bad copy could not be timed"; status=1; continue; }; \
	      slacks="--slacks $(call views_table,$$grade,layout,func) $$bad.slacks.txt"; \
	    fi; \
	    if $(call check_views,$$grade,$$netlist,$$fast,$$grade_fast,$$sdc,$$slacks,$$bad.txt); then \
	      echo "$$grade $$case: passed, must fail"; status=1; \
	    elif grep -q "^FAIL $$expected:" $$bad.txt; then \
	      echo "$$grade $$case: fails as it must: $$(grep -m1 "^FAIL $$expected:" $$bad.txt | cut -c1-150)"; \
	    else \
	      echo "$$grade $$case: fails, but not on $$expected"; status=1; \
	    fi; \
	  done; \
	done; exit $$status

# Largest difference of each mode and port group over both corners and both
# checks, sign-off's extraction less the views, at each grade. A row that one
# table lacks, or that only one side can time, cannot be compared and fails.
# $(call compare_signoff_slacks,grade)
compare_signoff_slacks = awk -v grade=$(1) -v parasitics='$(SIGNOFF_PARASITICS_$(1))' ' \
  FNR == 1 { side = FILENAME ~ /\/signoff_[^\/]*$$/ ? "signoff" : "views" } \
  /^\#/ || NF == 0 { next } \
  NF != 5 { printf "FAIL %s line %d is not understood: %s\n", FILENAME, FNR, $$0; failed = 1; next } \
  { key = $$1 SUBSEP $$2 SUBSEP $$3 SUBSEP $$4; slack[side, key] = $$5; keys[key] = 1; \
    group = $$1 " " $$3; if (!(group in known)) { known[group] = 1; groups[++count] = group } } \
  END { \
    for (key in keys) { \
      split(key, part, SUBSEP); group = part[1] " " part[3]; \
      if (!(("signoff", key) in slack) || !(("views", key) in slack)) { \
        printf "FAIL %s %s %s %s: in one table only\n", part[1], part[2], part[3], part[4]; failed = 1; continue } \
      found = slack["signoff", key]; given = slack["views", key]; \
      if (part[2] == "all") { note[group] = found " with the sign-off extraction, " given " in the views"; continue } \
      if (found == "none" || given == "none") { \
        if (found != given) { printf "FAIL %s %s %s %s: %s with the sign-off extraction, %s in the views\n", \
          part[1], part[2], part[3], part[4], found, given; failed = 1 } \
        continue } \
      difference = found - given; size = difference < 0 ? -difference : difference; \
      if (!(group in largest) || size > largest[group]) { \
        largest[group] = size; signed[group] = difference; place[group] = part[2] " " part[4]; \
        pair[group] = sprintf("%.3f / %.3f", found, given) } } \
    printf "port slacks of grade %s with the sign-off extraction in %s against the views, in ps\n", grade, parasitics; \
    printf "%-6s %-24s %10s  %-10s %s\n", "mode", "ports", "difference", "at", "sign-off / views"; \
    for (row = 1; row <= count; row++) { \
      group = groups[row]; split(group, part, " "); \
      if (group in note) printf "%-6s %-24s %s\n", part[1], part[2], note[group]; \
      else if (group in largest) printf "%-6s %-24s %+10.3f  %-10s %s\n", part[1], part[2], signed[group], place[group], pair[group]; \
      else printf "%-6s %-24s %10s\n", part[1], part[2], "none" } \
    exit failed }' \
  $(foreach mode,$(MODES),$(call views_table,$(1),signoff,$(mode)) $(call views_table,$(1),views,$(mode))) \
  > $(VIEWS_CHECK_DIR)/$(1)/signoff.txt

.PHONY: measure-views-signoff

measure-views-signoff: $(SIGNOFF_SLACK_TABLES)
	@status=0; \
	$(foreach grade,$(GRADES),$(call compare_signoff_slacks,$(grade)) || status=1; \
	  cat $(VIEWS_CHECK_DIR)/$(grade)/signoff.txt;) \
	exit $$status

# Hold cells by the endpoint they delay and by the clock leaves of launch and
# capture, on the layout under check. A report, not a check.
.PHONY: report-hold-cells
report-hold-cells:
	@test -f '$(CHECK_DEF)' || $(NO_LAYOUT)
	@mkdir -p $(CHECKS_DIR)
	@env $(CHECK_LAYOUT_ENV) HOLD_DEF=$(CHECK_DEF) $(PNR_TOOL) -exit scripts/hold_cells.tcl > $(CHECKS_DIR)/hold_cells.log 2>&1 \
	  || { tail -n 20 $(CHECKS_DIR)/hold_cells.log; exit 1; }
	@sed -n '/^endpoint/,$$p' $(CHECKS_DIR)/hold_cells.log | tee $(CHECKS_DIR)/hold_cells.txt

# Power breakdown
# Sign-off's per-instance power of each grade's run, split into the SRAMs,
# the power that the limits add to each SRAM, flops by unit, the clock tree,
# clock gates, combinational, hold and spare cells. It lists the registers
# whose flops see every clock edge while their outputs hardly change, with
# the load condition of each, which Yosys derives from the RTL. POWER_RUN
# names sign-off output folders to report in place of the block's grades.
.PHONY: report-power test-report-power
POWER_DIR = $(or $(BLOCK_BUILD_DIR),build)/power
POWER_RUN ?=
POWER_RUNS = $(or $(POWER_RUN),$(foreach grade,$(GRADES),build/signoff/$(grade)))
POWER_PYTHON ?= python3
POWER_RTL = $(POWER_DIR)/rtl.json
POWER_RTL_MODELS = tests/models/clock_gates.sv tb/models/$(MACRO_NAME).sv

# The clock gates and the SRAM are read as black boxes. The counters are an
# array that Yosys takes for a memory, so it is mapped to registers first.
POWER_RTL_READ = read_verilog -lib -sv $(POWER_RTL_MODELS); \
  read_slang $(RTL_FILES) --top $(DESIGN_NAME) --ignore-assertions $(addprefix -G ,$(TOP_PARAMETERS))
POWER_RTL_REGISTERS = proc; opt_clean; memory_map; opt -full -nodffe -nosdff; opt_dff; opt_clean

$(POWER_RTL): $(RTL_FILES) $(POWER_RTL_MODELS)
	@mkdir -p $(@D)
	@yosys -q -l $(@:.json=.log) -p '$(POWER_RTL_READ); $(POWER_RTL_REGISTERS); write_json $@' > /dev/null \
	  || { tail -n 20 $(@:.json=.log); rm -f $@; exit 1; }

# $(call report_power,run,report,options)
report_power = $(POWER_PYTHON) scripts/report_power.py --run $(1) --rtl $(POWER_RTL) --out $(2) $(3)

report-power: $(POWER_RTL)
	@status=0; \
	$(foreach run,$(POWER_RUNS),$(call report_power,$(run),$(POWER_DIR)/$(notdir $(run)).txt) || status=1; echo;) \
	exit $$status

# The bad case keeps the first nine tenths of the first run's instance table
test-report-power: $(POWER_RTL)
	@mkdir -p $(POWER_DIR)/cases
	@$(POWER_PYTHON) tests/cases/power_table_cut.py $(firstword $(POWER_RUNS))/power/instances.tsv $(POWER_DIR)/cases/table_cut.tsv
	@if $(call report_power,$(firstword $(POWER_RUNS)),$(POWER_DIR)/cases/table_cut.txt,--table $(POWER_DIR)/cases/table_cut.tsv) > /dev/null; then \
	  echo "power_table_cut: passed, must fail"; exit 1; \
	elif grep -q '^FAIL .*cut short' $(POWER_DIR)/cases/table_cut.txt; then \
	  echo "power_table_cut: fails as it must: $$(grep -m1 '^FAIL' $(POWER_DIR)/cases/table_cut.txt | cut -c1-160)"; \
	else \
	  echo "power_table_cut: fails, but not on the cut"; exit 1; \
	fi

# Release 5.0's layouts
# Each block is rebuilt from the committed files: its routed DEF must equal
# the one that its recording run (signoff-14) signed off, byte for byte. The bad case is a
# copy with one line added.
.PHONY: check-release-def test-check-release-def
RELEASE_DEF_SHA256_kloof_kvp = b5bb224dac70be3903af39dd0fbf01fd80fa24f39ac3d7a61643aa5679808c1f
RELEASE_DEF_SHA256_kloof_kvp4 = 11abf30e5290cdf607cb1db63e7a0ddbcbcf34c28c4c490955d4f1278df1c547
RELEASE_DEF_SHA256 ?= $(RELEASE_DEF_SHA256_$(BLOCK))
release_def_check = echo "$(RELEASE_DEF_SHA256)  $(1)" | sha256sum --check --status

check-release-def: $(FINAL_DEF)
	@if $(call release_def_check,$(FINAL_DEF)); then \
	  echo "check-release-def: $(FINAL_DEF) is the recorded DEF of $(BLOCK) (sha256 $(RELEASE_DEF_SHA256))"; \
	else \
	  echo "check-release-def: FAIL $(FINAL_DEF) has sha256 $$(sha256sum $(FINAL_DEF) | cut -c1-64), the recorded one is $(RELEASE_DEF_SHA256)"; exit 1; \
	fi

test-check-release-def: $(FINAL_DEF)
	@mkdir -p $(CHECKS_DIR)/release_def
	@{ cat $(FINAL_DEF); echo "# one line more"; } > $(CHECKS_DIR)/release_def/line_added.def
	@if $(call release_def_check,$(CHECKS_DIR)/release_def/line_added.def); then \
	  echo "release_def_line_added: passed, must fail"; exit 1; \
	else \
	  echo "release_def_line_added: fails as it must"; \
	fi
