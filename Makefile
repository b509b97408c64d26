# Kloof-KVP build, from RTL to the hand-off views

.DEFAULT_GOAL := all

include flow/config.mk
include tools/tools.mk
-include tb/bench.mk
-include flow/flow.mk
-include checks.mk
-include ci.mk
-include formal/power_proof.mk

.PHONY: all lint synth synth-early model clean FORCE

# bench.mk and flow.mk add their own results to all. Called for the default
# block, make builds the derivatives' results too.
all: synth

ifeq ($(BLOCK),kloof_kvp)
all: derivatives
endif

.PHONY: derivatives
derivatives:
	@for block in $(filter-out kloof_kvp,$(BLOCKS)); do $(MAKE) --no-print-directory BLOCK=$$block all || exit 1; done

# build/ is a plain folder where the checkout has none
build:
	mkdir -p $@

# Content stamps
# A stamp lists the hash of every input file and the stage's settings. It is
# rewritten only when that list changes, and the stage's results depend on
# it, so a stage reruns when the content of its inputs changes and never on a
# file date alone. A missing input fails here.
%.stamp: FORCE | build
	@mkdir -p $(@D)
	@{ printf '%s\n' '$(subst ','\'',$(STAMP_SETTINGS))'; sha256sum $(STAMP_FILES); } > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; echo "$@: inputs changed"; fi

FORCE:

# Lint
lint:
	$(LINT_COMMAND)

# Synthesis
SYNTH_STAMP = $(SYNTH_DIR)/synth.stamp

$(SYNTH_STAMP): STAMP_FILES = $(RTL_FILES) $(SDC_FILES) $(SYNTH_LIB_FILES) $(MACRO_LIB_FILES) \
  $(SYNTH_SCRIPT) tools/tools.mk
$(SYNTH_STAMP): STAMP_SETTINGS = top=$(DESIGN_NAME) lanes=$(LANES) dont_use=$(DONT_USE_CELLS) \
  tool=$(SYNTH_VERSION)

SYNTH_ENV = DESIGN_NAME=$(DESIGN_NAME) LANES=$(LANES) TOP_PARAMETERS='$(TOP_PARAMETERS)' SYNTH_DIR=$(SYNTH_DIR) NUM_THREADS=$(NUM_THREADS) \
  RTL_FILES='$(RTL_FILES)' SYNTH_LIB_FILES='$(SYNTH_LIB_FILES)' MACRO_LIB_FILES='$(MACRO_LIB_FILES)' \
  DONT_USE_CELLS='$(DONT_USE_CELLS)' SDC_FUNC=$(SDC_FUNC) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR)

$(SYNTH_NETLIST): $(SYNTH_STAMP)
	rm -rf $@ $(SYNTH_DIR)/stages
	env $(SYNTH_ENV) $(SYNTH_COMMAND) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	$(SYNTH_LOG_CHECK) || { rm -f $@; exit 1; }
	cat $(SYNTH_DIR)/results.txt

synth: $(SYNTH_NETLIST)

# Sign-off configurations, one a grade, on the one layout
SIGNOFF_CONFIGS = $(foreach grade,$(GRADES),signoff/$(grade).toml)

# Constraints and the tap rule on the synthesized netlist, at each grade
synth-early: $(SYNTH_NETLIST)
	@status=0; for grade in $(GRADES); do \
	  $(SIGNOFF_TOOL) run signoff/$$grade.toml --early $(SYNTH_NETLIST) --out $(SYNTH_DIR)/early_$$grade || status=1; \
	done; exit $$status

# Sign-off
# make signoff builds and signs off both blocks side by side, and then
# compares the bench with release 3.0's, runs the bounds case's mutant,
# proves the engine's two surviving mutants equal to the engine, and last
# proves every module changed since release 4.0 equal to release 4.0's. Only
# one sign-off command runs at a time: each takes SIGNOFF_LOCK first. Every
# step runs even when another fails, and any failure fails the target.
# SIGNOFF_ARGS adds --record, --release or -j.
SIGNOFF_ARGS ?= -j 8
SIGNOFF_LOCK = build/signoff.lock

.PHONY: signoff signoff-block signoff-block-checks signoff-block-configs
signoff: | build
	@$(MAKE) --no-print-directory ci-kit || exit 1
	@status=0; jobs=""; \
	for block in $(BLOCKS); do \
	  $(MAKE) --no-print-directory BLOCK=$$block signoff-block > build/signoff_$$block.log 2>&1 & jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	for block in $(BLOCKS); do \
	  echo "== $$block"; cat build/signoff_$$block.log; \
	  grep -q '^signoff-block: PASS$$' build/signoff_$$block.log || status=1; \
	done; \
	echo "== bench against release 3.0, the bounds case's mutant and the engine mutant proof"; \
	$(MAKE) --no-print-directory bench-compare test-bench-compare bench-companion-mutant bench-proof test-bench-proof || status=1; \
	echo "== power proof against release 4.0"; \
	$(MAKE) --no-print-directory power-proof test-power-proof power-proof-open || status=1; \
	exit $$status

# One block: the layout is built from the committed files through the timing
# ECO, the GDS and the views. The floorplan check, the spare report, the
# project's own checks with their bad inputs and the block's own release
# checks then run on it, beside the sign-off command at each grade, one
# after the other, and the views are measured against sign-off's extraction.
signoff-block: eco gds views
	@$(MAKE) --no-print-directory signoff-block-checks > $(SIGNOFF_CHECKS_LOG) 2>&1 & checks=$$!; \
	status=0; \
	flock $(SIGNOFF_LOCK) $(MAKE) --no-print-directory signoff-block-configs || status=1; \
	wait $$checks || status=1; \
	echo "== $(BLOCK) own checks"; cat $(SIGNOFF_CHECKS_LOG); \
	if [ $$status -eq 0 ]; then echo "signoff-block: PASS"; else echo "signoff-block: FAIL"; fi; \
	exit $$status

SIGNOFF_CHECKS_LOG = $(if $(BLOCK_BUILD_DIR),$(BLOCK_BUILD_DIR),build)/signoff_checks.log

signoff-block-checks:
	@status=0; \
	$(MAKE) --no-print-directory check-floorplan test-check-floorplan report-spares test-report-spares || status=1; \
	$(MAKE) --no-print-directory checks test-checks || status=1; \
	$(if $(RELEASE_CHECKS),$(MAKE) --no-print-directory $(RELEASE_CHECKS) || status=1;) \
	exit $$status

signoff-block-configs:
	@status=0; \
	for config in $(SIGNOFF_CONFIGS); do $(SIGNOFF_TOOL) run $$config $(SIGNOFF_ARGS) || status=1; done; \
	$(MAKE) --no-print-directory measure-views-signoff || status=1; \
	exit $$status

# Protocol models, run outside CI
model:
	$(MAKE) -C model

clean:
	rm -rf build/*
