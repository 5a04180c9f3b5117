# CI: function checks, flow through global placement, early sign-off, floorplan targets

CI_DIR := build/ci

.PHONY: ci ci-function ci-early

ci-function:
	@mkdir -p $(CI_DIR)
	signoff run signoff/rob.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function

ci-early: global_place
	@mkdir -p $(CI_DIR)
	signoff run signoff/rob.toml --early $(BUILD)/global_place/rob.odb --out $(CI_DIR)/early

ci:
	@mkdir -p $(CI_DIR); passed=0; failed=0; \
	for step in ci-function ci-flow ci-early; do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
