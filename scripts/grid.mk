# Power grid of each ECO revision against the database that it starts from

GRID_REVISIONS := eco1 eco2 eco3

.PHONY: check-power-grid $(addprefix check-power-grid-,$(GRID_REVISIONS))
check-power-grid: $(addprefix check-power-grid-,$(GRID_REVISIONS))

# The start is the ECO stage's own (ECO_START_eco1, ECO_START_eco2 and ECO_START_eco3). A run that ends without its
# verdict line fails too.
$(addprefix check-power-grid-,$(GRID_REVISIONS)): check-power-grid-%:
	@mkdir -p build/checks/rob_$*
	@set -o pipefail; { START_DATABASE=$(ECO_START_$*) FINAL_DATABASE=build/$*/final/rob.odb \
	  openroad -no_init -no_splash -exit scripts/check_power_grid.tcl > build/checks/rob_$*/power_grid_session.log 2>&1; \
	  status=$$?; grep -E '^(VDD|VSS|  lost|  gained|POWER-GRID)|rror' build/checks/rob_$*/power_grid_session.log; \
	  [ $$status -eq 0 ] && grep -q '^POWER-GRID PASS' build/checks/rob_$*/power_grid_session.log \
	  || { echo "POWER-GRID FAIL: exit status $$status, log in build/checks/rob_$*/power_grid_session.log"; exit 1; }; } \
	  | tee build/checks/rob_$*/power_grid.log
