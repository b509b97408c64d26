# Testbench runs: Verilator as sign-off builds it, and the team's simulator

# A derivative block keeps its bench under its own build folder
BENCH_DIR = $(if $(BLOCK_BUILD_DIR),$(BLOCK_BUILD_DIR)/tb,build/tb)
BENCH_TOP = kloof_kvp_tb
BENCH_FILES = tb/kloof_model.sv tb/kloof_bench_pkg.sv tb/kloof_kvp_tb.sv
BENCH_INCLUDES = tb/kloof_kvp_tests.svh
BENCH_MODELS = tb/models/fakeram_256x128.sv tb/models/icg_model.sv tb/models/icgx4_model.sv
BENCH_RTL ?= $(if $(RTL_FILES),$(RTL_FILES),rtl/kloof_pkg.sv $(filter-out rtl/kloof_pkg.sv,$(sort $(wildcard rtl/*.sv))))
BENCH_TESTS = workload timing reset-core reset-ring reset-both table commit stash kick ring model zero_fields
BENCH_PERIOD_NS ?= 0.6667
BENCH_PLUSARGS ?=
BENCH_JOBS ?= 8

# The design under test and its lane count, as the design descriptions give
# them to sign-off's bench
BENCH_DUT ?= $(or $(DESIGN_NAME),kloof_kvp)
BENCH_LANES ?= $(or $(LANES),5)
BENCH_DEFINES = KLOOF_DUT=$(BENCH_DUT) KLOOF_LANES=$(BENCH_LANES)

# The simulator's command, called as $(call SIM,top,file list,plusargs);
# tools/sim.mk defines it
SIM ?=
-include tools/sim.mk

# A test named reset-core runs as +test=reset +domain=core
bench_args = +test=$(word 1,$(subst -, ,$(1))) $(if $(word 2,$(subst -, ,$(1))),+domain=$(word 2,$(subst -, ,$(1))))

# $(call bench_build,folder,file list,log): Verilator with sign-off's options
bench_build = verilator --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top $(BENCH_TOP) -Mdir $(1) -o bench -f $(2) > $(3) 2>&1 || { tail -n 30 $(3); exit 1; }

BENCH_LIST = $(BENCH_DIR)/bench.f
BENCH_BINARY = $(BENCH_DIR)/verilator/bench

.PHONY: bench bench-sim bench-list bench-compare test-bench-compare bench-proof test-bench-proof FORCE

all: bench

# File list that both simulators read
$(BENCH_LIST): FORCE
	@mkdir -p $(@D)
	@printf '%s\n' +incdir+tb $(addprefix +define+,$(BENCH_DEFINES)) $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi

bench-list: $(BENCH_LIST)

$(BENCH_BINARY): $(BENCH_LIST) $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) $(BENCH_INCLUDES)
	@$(call bench_build,$(BENCH_DIR)/verilator,$(BENCH_LIST),$(BENCH_DIR)/verilator.log)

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

# Release 3.0's bench against this one
# Both benches are built from scratch on the five-lane RTL and run all twelve
# tests at the 1.5 GHz period. Every transcript line must match, except the
# lines of the cases added since release 3.0, which start with ADDED.
COMPARE_DIR = $(BENCH_DIR)/compare
COMPARE_RELEASE = 9d1303d
COMPARE_PERIOD_NS = 0.6667
COMPARE_RTL = $(CORE_RTL_FILES)
# The release's bench takes its own copies of the models it had, and the
# current tree's of the cells added since
COMPARE_MODELS = tb/models/fakeram_256x128.sv tb/models/icg_model.sv
COMPARE_TB = $(BENCH_FILES) $(BENCH_INCLUDES) $(COMPARE_MODELS)
COMPARE_SCRIPT = tb/compare_transcripts.py

# $(call compare_run,binary,folder): every test, one transcript each
compare_run = mkdir -p $(2) $(foreach test,$(BENCH_TESTS),&& { $(1) $(call bench_args,$(test)) \
  +period_ns=$(COMPARE_PERIOD_NS) > $(2)/$(test).log 2>&1 || true; })

bench-compare:
	@test -n '$(COMPARE_RTL)' || { echo "no five-lane RTL list: CORE_RTL_FILES comes from flow/config.mk"; exit 1; }
	@rm -rf $(COMPARE_DIR)
	@mkdir -p $(COMPARE_DIR)/release/tb/models $(COMPARE_DIR)/current
	@for file in $(COMPARE_TB); do \
	  git show $(COMPARE_RELEASE):$$file > $(COMPARE_DIR)/release/$$file || exit 1; done
	@printf '%s\n' +incdir+$(COMPARE_DIR)/release/tb $(addprefix $(COMPARE_DIR)/release/,$(COMPARE_MODELS)) \
	  $(filter-out $(COMPARE_MODELS),$(BENCH_MODELS)) \
	  $(COMPARE_RTL) $(addprefix $(COMPARE_DIR)/release/,$(BENCH_FILES)) > $(COMPARE_DIR)/release/bench.f
	@printf '%s\n' +incdir+tb +define+KLOOF_DUT=kloof_kvp +define+KLOOF_LANES=5 $(BENCH_MODELS) \
	  $(COMPARE_RTL) $(BENCH_FILES) > $(COMPARE_DIR)/current/bench.f
	@echo "building release $(COMPARE_RELEASE)'s bench and the current one on the five-lane RTL"
	@$(call bench_build,$(COMPARE_DIR)/release/verilator,$(COMPARE_DIR)/release/bench.f,$(COMPARE_DIR)/release/verilator.log)
	@$(call bench_build,$(COMPARE_DIR)/current/verilator,$(COMPARE_DIR)/current/bench.f,$(COMPARE_DIR)/current/verilator.log)
	@$(call compare_run,$(COMPARE_DIR)/release/verilator/bench,$(COMPARE_DIR)/release/logs)
	@$(call compare_run,$(COMPARE_DIR)/current/verilator/bench,$(COMPARE_DIR)/current/logs)
	@python3 $(COMPARE_SCRIPT) $(COMPARE_DIR)/release/logs $(COMPARE_DIR)/current/logs $(BENCH_TESTS)

# The comparison must fail on a transcript copy with one line changed
COMPARE_CASE = tests/cases/bench_transcript_line_changed.py
COMPARE_CASE_DIR = $(COMPARE_DIR)/line_changed

test-bench-compare:
	@test -d $(COMPARE_DIR)/current/logs || $(MAKE) --no-print-directory bench-compare
	@rm -rf $(COMPARE_CASE_DIR)
	@cp -r $(COMPARE_DIR)/current/logs $(COMPARE_CASE_DIR)
	@python3 $(COMPARE_CASE) $(COMPARE_CASE_DIR)/table.log > $(COMPARE_CASE_DIR).txt
	@if python3 $(COMPARE_SCRIPT) $(COMPARE_DIR)/release/logs $(COMPARE_CASE_DIR) $(BENCH_TESTS) > $(COMPARE_CASE_DIR).out; then \
	  cat $(COMPARE_CASE_DIR).out; echo "line_changed: passed, must fail"; exit 1; \
	elif grep -qF "$$(sed -n 's/^changed to: //p' $(COMPARE_CASE_DIR).txt)" $(COMPARE_CASE_DIR).out; then \
	  grep -E ': FAIL|^  [-+][^-+]' $(COMPARE_CASE_DIR).out; \
	  echo "line_changed: fails as it must, on $$(sed -n 's/^changed line: //p' $(COMPARE_CASE_DIR).txt)"; \
	else \
	  cat $(COMPARE_CASE_DIR).out; echo "line_changed: fails, but not on the changed line"; exit 1; \
	fi

# Engine mutant proof
# Two of sign-off's mutants in the engine (the bucket1 load at line 592 and
# the op_data load at line 767) survived its prover in release 4.0. The proof
# runs on a copy of the engine with the checks of tb/formal/engine_mutants.svh
# included, and shows that each mutant gives the same table operations as the
# engine. The copy takes every clock gate as open (tb/formal/clock_gate_open.sv).
PROOF_DIR = $(BENCH_DIR)/proof
PROOF_FILES = tb/formal/engine_mutants.sby tb/formal/engine_mutants.svh rtl/kloof_pkg.sv rtl/kloof_hash.sv \
  rtl/kloof_clock_gate.sv tb/formal/clock_gate_open.sv

# $(call engine_proof,folder,lines put ahead of the engine copy,task)
engine_proof = rm -rf $(1) && mkdir -p $(1) && cp $(PROOF_FILES) $(1)/ \
  && { cat $(2) /dev/null; awk -f tb/formal/proof_copy.awk rtl/kloof_engine.sv; } > $(1)/kloof_engine.sv \
  && (cd $(1) && sby -f engine_mutants.sby $(3) > sby.log 2>&1)

bench-proof:
	@$(call engine_proof,$(PROOF_DIR)/engine,,prove); status=$$?; \
	  grep -E 'summary: |DONE' $(PROOF_DIR)/engine/sby.log | sed 's/^SBY *[0-9:]* //'; \
	  test $$status -eq 0 && grep -q 'DONE (PASS, rc=0)' $(PROOF_DIR)/engine/sby.log

# The op_bucket1 goal must fail in a trace from reset where bucket1 would
# load only while the engine is idle. The first issue comes after the table
# clear, so the trace takes about two minutes.
PROOF_CASE = tests/cases/bench_bucket1_load_idle.svh
PROOF_GOAL_LINE = $(shell grep -n 'op_bucket1_mutant == op_bucket1' tb/formal/engine_mutants.svh | cut -d: -f1)

test-bench-proof:
	@if $(call engine_proof,$(PROOF_DIR)/load_idle,$(PROOF_CASE),trace); then \
	  echo "load_idle: no failure found, must fail"; exit 1; \
	elif grep -q 'failed assertion .*engine_mutants.svh:$(PROOF_GOAL_LINE)\.' $(PROOF_DIR)/load_idle/sby.log; then \
	  echo "load_idle: fails as it must: $$(grep -m1 -o 'failed assertion .*' $(PROOF_DIR)/load_idle/sby.log)"; \
	else \
	  tail -n 5 $(PROOF_DIR)/load_idle/sby.log; echo "load_idle: fails, but not on op_bucket1"; exit 1; \
	fi
