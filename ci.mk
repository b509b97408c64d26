# Checks of every landing, run by .ci/run as `make ci`

CI_DIR = build/ci
CI_STEPS = ci-function ci-layout ci-floorplan ci-early ci-routed ci-checks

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

# Each grade's check runs in a folder of its own
# $(call each_grade,command with $$grade)
each_grade = status=0; for grade in $(GRADES); do $(1) || status=1; done; exit $$status

# Testbench on the RTL with its coverage and mutants, the lock and the design
# description, at each grade's clock
ci-function:
	@$(call each_grade,$(SIGNOFF_TOOL) run signoff/$$grade.toml --only $(CI_FUNCTION_CHECKS) --out $(CI_DIR)/function_$$grade)

CI_FUNCTION_CHECKS = lock,design,bench,coverage,mutants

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
