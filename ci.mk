# CI: function checks of every revision, flow through global placement, early sign-off, floorplan targets

CI_DIR := build/ci

# The ECO revisions' function checks run on their patched sources and need no layout, so eco1 and
# eco2 are run without the ECO stage's list of removed and moved cells.
CI_ECO_REVISIONS := rob_eco1 rob_eco2 rob_eco3
CI_ECO_STEPS := $(addprefix ci-function-,$(CI_ECO_REVISIONS))
CI_FROZEN_LIST_rob_eco1 := -D frozen_list=/dev/null
CI_FROZEN_LIST_rob_eco2 := -D frozen_list=/dev/null

.PHONY: ci ci-function ci-early $(CI_ECO_STEPS)

ci-function:
	@mkdir -p $(CI_DIR)
	signoff run signoff/rob.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function

$(CI_ECO_STEPS): ci-function-%: eco-designs
	@mkdir -p $(CI_DIR)
	signoff run signoff/$*.toml $(CI_FROZEN_LIST_$*) --only design,bench,coverage,mutants --out $(CI_DIR)/$*

ci-early: global_place
	@mkdir -p $(CI_DIR)
	signoff run signoff/rob.toml --early $(BUILD)/global_place/rob.odb --out $(CI_DIR)/early

ci:
	@mkdir -p $(CI_DIR); passed=0; failed=0; \
	for step in ci-function $(CI_ECO_STEPS) ci-flow ci-early; do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
