# Checks of every landing, run by .ci/run as `make ci`

CI_DIR = build/ci
CI_STEPS = ci-function ci-place ci-floorplan ci-early

.PHONY: ci $(CI_STEPS)

# Every step runs, so that one failure does not hide another
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Testbench on the RTL with its coverage and mutants, the lock and the design description
ci-function:
	$(SIGNOFF_TOOL) run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) --out $(CI_DIR)/function

CI_FUNCTION_CHECKS = lock,design,bench,coverage,mutants

# Full-size flow as far as it goes
ci-place: place

# Floorplan and scan targets, and the check's own bad cases
ci-floorplan: check-floorplan test-check-floorplan

# Constraints and taps of the placed design, in both modes
ci-early: place
	$(SIGNOFF_TOOL) run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/2_place.def --out $(CI_DIR)/early
