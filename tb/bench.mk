# Testbench runs: Verilator as sign-off builds it, and the team's simulator

BENCH_DIR = build/tb
BENCH_TOP = kloof_kvp_tb
BENCH_FILES = tb/kloof_model.sv tb/kloof_bench_pkg.sv tb/kloof_kvp_tb.sv
BENCH_MODELS = tb/models/fakeram_256x128.sv tb/models/icg_model.sv
BENCH_RTL ?= rtl/kloof_pkg.sv $(filter-out rtl/kloof_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_TESTS = workload timing reset-core reset-ring reset-both table commit stash kick ring model zero_fields
BENCH_PERIOD_NS ?= 0.6667
BENCH_PLUSARGS ?=
BENCH_JOBS ?= 8

# The simulator's command, called as $(call SIM,top,file list,plusargs);
# tools/sim.mk defines it
SIM ?=
-include tools/sim.mk

# A test named reset-core runs as +test=reset +domain=core
bench_args = +test=$(word 1,$(subst -, ,$(1))) $(if $(word 2,$(subst -, ,$(1))),+domain=$(word 2,$(subst -, ,$(1))))

BENCH_LIST = $(BENCH_DIR)/bench.f
BENCH_BINARY = $(BENCH_DIR)/verilator/bench

.PHONY: bench bench-sim bench-list FORCE

all: bench

# File list that both simulators read
$(BENCH_LIST): FORCE
	@mkdir -p $(@D)
	@printf '%s\n' +incdir+tb $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi

bench-list: $(BENCH_LIST)

$(BENCH_BINARY): $(BENCH_LIST) $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) tb/kloof_kvp_tests.svh
	verilator --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top $(BENCH_TOP) -Mdir $(BENCH_DIR)/verilator -o bench -f $(BENCH_LIST) > $(BENCH_DIR)/verilator.log 2>&1 \
	  || { tail -n 30 $(BENCH_DIR)/verilator.log; exit 1; }

# One run a test; a run passes when its last bench line says so
$(BENCH_DIR)/logs/%.log: $(BENCH_BINARY) FORCE
	@mkdir -p $(@D)
	@$(BENCH_BINARY) $(call bench_args,$*) $(BENCH_PLUSARGS) +period_ns=$(BENCH_PERIOD_NS) > $@ 2>&1; \
	  last=$$(grep '^BENCH PASS$$\|^BENCH FAIL$$' $@ | tail -n 1); \
	  echo "$*: $${last:-no verdict} ($$(grep '^- Verilator: \$$finish' $@ | sed 's/.*walltime //;s/;.*//'))"; \
	  test "$$last" = "BENCH PASS" && ! grep -q '%Error' $@

bench: $(addprefix $(BENCH_DIR)/logs/,$(addsuffix .log,$(BENCH_TESTS)))

$(BENCH_DIR)/sim/%.log: $(BENCH_LIST) FORCE
	@test -n '$(SIM)' || { echo "no simulator command: tools/sim.mk defines SIM"; exit 1; }
	@mkdir -p $(@D)
	@$(call SIM,$(BENCH_TOP),$(BENCH_LIST),$(call bench_args,$*) $(BENCH_PLUSARGS) +period_ns=$(BENCH_PERIOD_NS)) > $@ 2>&1; \
	  status=$$?; last=$$(grep '^BENCH PASS$$\|^BENCH FAIL$$' $@ | tail -n 1); \
	  echo "$*: $${last:-no verdict} (exit $$status)"; \
	  test $$status -eq 0 && test "$$last" = "BENCH PASS"

bench-sim: $(addprefix $(BENCH_DIR)/sim/,$(addsuffix .log,$(BENCH_TESTS)))
