# Power proof: every module changed since release 4.0 against release 4.0's

POWER_RELEASE = fdffddd
POWER_DIR = build/formal/power
POWER_RELEASE_RTL = $(POWER_DIR)/release_rtl
POWER_MODELS = $(filter-out tb/models/fakeram_256x128.sv,$(wildcard tb/models/*.sv))
POWER_TIMEOUT = 600
POWER_JOBS = $(NUM_THREADS)
POWER_SCRIPT = formal/power_proof.py

.PHONY: power-proof

# Release 4.0's RTL, taken from its commit at every run
power_release_rtl = rm -rf $(POWER_RELEASE_RTL) && mkdir -p $(POWER_RELEASE_RTL) \
  && git archive $(POWER_RELEASE) rtl | tar -x -C $(POWER_RELEASE_RTL) --strip-components=1

# $(call power_run,command and its own options)
power_run = python3 $(POWER_SCRIPT) $(1) --release $(POWER_RELEASE) --release-rtl $(POWER_RELEASE_RTL) \
  --models $(POWER_MODELS) --timeout $(POWER_TIMEOUT) --jobs $(POWER_JOBS)

power-proof:
	@$(power_release_rtl)
	@$(call power_run,all --rtl rtl --out $(POWER_DIR)/proofs)
