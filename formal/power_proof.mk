# Power proof: every module changed since release 4.0 against release 4.0's

POWER_RELEASE = fdffddd
POWER_PROOF_DIR = build/formal/power
POWER_RELEASE_RTL = $(POWER_PROOF_DIR)/release_rtl
POWER_MODELS = $(filter-out tb/models/fakeram_256x128.sv,$(wildcard tb/models/*.sv))
POWER_TIMEOUT = 600
POWER_JOBS = $(NUM_THREADS)
POWER_SCRIPT = formal/power_proof.py

.PHONY: power-proof test-power-proof

# Release 4.0's RTL, taken from its commit at every run, with the commit
# status mend applied to its handshake, since that mend is no clock gate and
# the bench's status case holds it
POWER_MEND = formal/release4_status_mend.sed
power_release_rtl = rm -rf $(POWER_RELEASE_RTL) && mkdir -p $(POWER_RELEASE_RTL) \
  && git archive $(POWER_RELEASE) rtl | tar -x -C $(POWER_RELEASE_RTL) --strip-components=1 \
  && sed -f $(POWER_MEND) $(POWER_RELEASE_RTL)/kloof_handshake.sv > $(POWER_RELEASE_RTL)/kloof_handshake.mended \
  && { ! cmp -s $(POWER_RELEASE_RTL)/kloof_handshake.sv $(POWER_RELEASE_RTL)/kloof_handshake.mended \
       || { echo "power proof: the status mend changed nothing in release 4.0's handshake"; exit 1; }; } \
  && mv $(POWER_RELEASE_RTL)/kloof_handshake.mended $(POWER_RELEASE_RTL)/kloof_handshake.sv

# $(call power_run,command and its own options)
power_run = python3 $(POWER_SCRIPT) $(1) --release $(POWER_RELEASE) --release-rtl $(POWER_RELEASE_RTL) \
  --models $(POWER_MODELS) --timeout $(POWER_TIMEOUT) --jobs $(POWER_JOBS)

power-proof:
	@$(power_release_rtl)
	@$(call power_run,all --rtl rtl --out $(POWER_PROOF_DIR)/proofs)

# A stash whose search copy in lane 1 loads on a hit alone must fail, on
# that lane's search_entry output
POWER_CASE = tests/cases/power_stash_hit_only.sed
POWER_CASE_DIR = $(POWER_PROOF_DIR)/hit_only

test-power-proof:
	@$(power_release_rtl)
	@rm -rf $(POWER_CASE_DIR) && mkdir -p $(POWER_CASE_DIR)/rtl
	@cp rtl/*.sv $(POWER_CASE_DIR)/rtl/
	@sed -f $(POWER_CASE) rtl/kloof_stash.sv > $(POWER_CASE_DIR)/rtl/kloof_stash.sv
	@if cmp -s rtl/kloof_stash.sv $(POWER_CASE_DIR)/rtl/kloof_stash.sv; then \
	  echo "hit_only: the case changed nothing in kloof_stash"; exit 1; fi
	@$(call power_run,case --module kloof_stash --params LANES=5 --rtl $(POWER_CASE_DIR)/rtl \
	  --out $(POWER_CASE_DIR)/proofs) | tee $(POWER_CASE_DIR)/result.txt
	@if grep -q ' PASS ' $(POWER_CASE_DIR)/result.txt; then \
	  echo "hit_only: proved equal, must fail"; exit 1; \
	elif grep -q ' FAIL .*failed: .*output_search_entry' $(POWER_CASE_DIR)/result.txt; then \
	  echo "hit_only: fails as it must, on output search_entry"; \
	else \
	  echo "hit_only: no failure on search_entry"; exit 1; \
	fi

# Mutants that sign-off's prover leaves undecided or sets aside, each proved
# equal to release 4.0's unit: a counter gate stuck open, and the engine's
# seed and operation loads with their data path conditions stuck at 1,
# which their gates make redundant. Each proof must pass.
.PHONY: power-proof-open
POWER_OPEN_CASES = kloof_counters:tests/cases/power_counter_gates_open.sed \
  kloof_engine:tests/cases/power_engine_loads_always.sed

power-proof-open:
	@$(power_release_rtl)
	@status=0; for item in $(POWER_OPEN_CASES); do \
	  module=$${item%%:*}; edit=$${item#*:}; name=$$(basename $$edit .sed); dir=$(POWER_PROOF_DIR)/$$name; \
	  rm -rf $$dir && mkdir -p $$dir/rtl && cp rtl/*.sv $$dir/rtl/; \
	  sed -f $$edit rtl/$$module.sv > $$dir/rtl/$$module.sv; \
	  if cmp -s rtl/$$module.sv $$dir/rtl/$$module.sv; then echo "$$name: the case changed nothing in $$module"; status=1; continue; fi; \
	  $(call power_run,case --module $$module --params LANES=5 --rtl $$dir/rtl --out $$dir/proofs) > $$dir/result.txt 2>&1; \
	  if grep -q ' PASS ' $$dir/result.txt; then echo "$$name: proved equal to release 4.0's $$module, as it must"; \
	  else echo "$$name: not proved equal"; tail -n 5 $$dir/result.txt; status=1; fi; \
	done; exit $$status
