# Checks of every landing, run by .ci/run as `make ci`

CI_DIR = build/ci
CI_STEPS = ci-function ci-layout ci-floorplan ci-early ci-routed ci-checks
CI_THREADS = 4

.PHONY: ci ci-kit ci-block ci-compare ci-power $(CI_STEPS)

# The two blocks' steps run side by side, each block at CI_THREADS threads,
# and the bench comparison with release 3.0 and the power proof after them.
# Every step runs, so that one failure does not hide another. Each block's
# log is printed whole once it ends.
ci:
	@mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory ci-kit > $(CI_DIR)/kit.log 2>&1 || { cat $(CI_DIR)/kit.log; echo "0 passed, 1 failed"; exit 1; }
	@for block in $(BLOCKS); do \
	  $(MAKE) --no-print-directory BLOCK=$$block NUM_THREADS=$(CI_THREADS) ci-block > $(CI_DIR)/$$block.log 2>&1 & \
	done; wait; \
	$(MAKE) --no-print-directory ci-compare > $(CI_DIR)/compare.log 2>&1; \
	$(MAKE) --no-print-directory NUM_THREADS=$(CI_THREADS) ci-power > $(CI_DIR)/power.log 2>&1; \
	passed=0; failed=0; \
	for log in $(foreach block,$(BLOCKS),$(CI_DIR)/$(block).log) $(CI_DIR)/compare.log $(CI_DIR)/power.log; do \
	  cat $$log; \
	  counts=$$(grep -E '^[0-9]+ steps passed, [0-9]+ failed$$' $$log | tail -n 1); \
	  if [ -z "$$counts" ]; then echo "== $$log: no step count"; failed=$$((failed + 1)); continue; fi; \
	  set -- $$counts; passed=$$((passed + $$1)); failed=$$((failed + $$4)); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Run-time kit files that both blocks read, made once ahead of them
ci-kit: kit $(KLAYOUT_KIT) $(MENDED_LIB_FILES)

# The steps of one block
ci-block:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $(BLOCK) $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== $(BLOCK) $$step failed"; fi; \
	done; \
	echo "$$passed steps passed, $$failed failed"

# The bench against release 3.0's and the engine mutant proof, with their
# bad cases, and the bounds case's mutant
ci-compare:
	@echo "== bench-compare"; \
	if $(MAKE) --no-print-directory bench-compare test-bench-compare bench-companion-mutant bench-proof test-bench-proof; then \
	  echo "1 steps passed, 0 failed"; \
	else echo "== bench-compare failed"; echo "0 steps passed, 1 failed"; fi

# The changed modules against release 4.0's, with the bad case
ci-power:
	@echo "== power-proof"; \
	if $(MAKE) --no-print-directory power-proof test-power-proof power-proof-open; then \
	  echo "1 steps passed, 0 failed"; \
	else echo "== power-proof failed"; echo "0 steps passed, 1 failed"; fi

# Each grade's check runs in a folder of its own
# $(call each_grade,command with $$grade)
each_grade = status=0; for grade in $(GRADES); do $(1) || status=1; done; exit $$status

# Testbench on the RTL, the lock and the design description at each grade's
# clock. Coverage and mutants need only the RTL and the bench, which are the
# same at both grades, so they run once a block, at the layout grade.
ci-function:
	@$(call each_grade,$(SIGNOFF_TOOL) run signoff/$$grade.toml \
	  --only $$(if [ $$grade = $(LAYOUT_GRADE) ]; then echo $(CI_FUNCTION_CHECKS),coverage,mutants; else echo $(CI_FUNCTION_CHECKS); fi) \
	  --out $(CI_DIR)/function_$$grade)

CI_FUNCTION_CHECKS = lock,design,bench

# Full-size flow through detailed routing, the ECO stage, the GDS and the
# hand-off views
ci-layout: eco gds views

# Floorplan and scan targets, and the check's own bad cases
ci-floorplan: check-floorplan test-check-floorplan

# Constraints and taps of the placed design, in both modes
ci-early: place
	@$(call each_grade,$(SIGNOFF_TOOL) run signoff/$$grade.toml --early $(PNR_DIR)/2_place.def --out $(CI_DIR)/early_$$grade)

# The routed layout: an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro, an unconnected supply, an unrouted net, a router
# DRC violation or negative slack fails here unless signoff/pending lists it
ci-routed: eco
	@$(call each_grade,$(SIGNOFF_TOOL) run signoff/$$grade.toml --only $(CI_ROUTED_CHECKS) --out $(CI_DIR)/routed_$$grade)

CI_ROUTED_CHECKS = placement,macros,grid,routing,slack,sdc,constrained,exceptions

# The project's own checks on the routed layout (scan shift, power-up from X,
# GDS layers, SLVT share, clock trees, equivalence of the layout's netlist to
# the RTL, the abstract and the views against the layout). Their bad inputs
# run in make signoff.
ci-checks: eco gds views
	$(MAKE) --no-print-directory checks
