# CI: function checks of every revision, flow through global placement, early sign-off, floorplan targets

CI_DIR := build/ci

# The ECO revisions' and the speed grade's function checks run on their patched sources and need no
# layout, so eco1 and eco2 are run without the ECO stage's list of removed and moved cells.
CI_ECO_REVISIONS := rob_eco1 rob_eco2 rob_eco3
CI_ECO_STEPS := $(addprefix ci-function-,$(CI_ECO_REVISIONS))
CI_FROZEN_LIST_rob_eco1 := -D frozen_list=/dev/null
CI_FROZEN_LIST_rob_eco2 := -D frozen_list=/dev/null

.PHONY: ci ci-function ci-early ci-fast ci-function-rob_fast $(CI_ECO_STEPS)

ci-function:
	@mkdir -p $(CI_DIR)
	signoff run signoff/rob.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function

$(CI_ECO_STEPS): ci-function-%: eco-designs
	@mkdir -p $(CI_DIR)
	signoff run signoff/$*.toml $(CI_FROZEN_LIST_$*) --only design,bench,coverage,mutants --out $(CI_DIR)/$*

ci-function-rob_fast: fast-sources
	@mkdir -p $(CI_DIR)
	signoff run signoff/rob_fast.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/rob_fast
	grade/check_skids --out $(CI_DIR)/rob_fast_skids

ci-early: global_place
	@mkdir -p $(CI_DIR)
	signoff run signoff/rob.toml --early $(BUILD)/global_place/rob.odb --out $(CI_DIR)/early

# The speed grade's placement, its floorplan targets and its early sign-off
ci-fast: fast-sources build/fast/synth/rob.v
	$(FAST_MAKE) global_place
	FIXED_OUTLINE=1 CHECK_STAGE=floorplan CHECK_DB=build/fast/floorplan/rob.odb $(OPENROAD) scripts/check_floorplan.tcl
	CHECK_STAGE=global_place CHECK_DB=build/fast/global_place/rob.odb $(OPENROAD) scripts/check_floorplan.tcl
	signoff run signoff/rob_fast.toml --early build/fast/global_place/rob.odb --out $(CI_DIR)/early_fast

ci:
	@mkdir -p $(CI_DIR); passed=0; failed=0; \
	for step in ci-function $(CI_ECO_STEPS) ci-function-rob_fast ci-flow ci-early ci-fast; do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
