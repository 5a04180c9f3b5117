# Own checks: four-state reset, scan shift, figures that signoff does not measure, hand-off views, and
# the views against flat timing at a top

CHECKS_DIR := build/checks
OWN_CHECKS := four_state scan_shift own_figures check_views check_views_top

# Inputs of the negative cases
FIGURES_DATABASE ?= build/flow/final/rob.odb
VIEWS_DIR ?= build/flow/views
NEGATIVE_NETLIST ?= build/flow/final/rob.v
NEGATIVE_SPEF ?= build/flow/final/rob.spef
FLOORPLAN_DATABASE ?= build/flow/global_place/rob.odb
NEGATIVE_LEF ?= build/handoff/rob/rob.lef

.PHONY: own-checks own-checks-summary four-state scan-shift own-figures check-views check-views-top check-negatives

# The checks of one revision: name, build folder, design file and constraints
# Every check writes its output to build/checks/NAME and keeps a copy of what it prints in CHECK.log.
define revision_checks
.PHONY: own-checks-$(1) four-state-$(1) scan-shift-$(1) own-figures-$(1) check-views-$(1) check-views-top-$(1)
own-checks-$(1): four-state-$(1) scan-shift-$(1) own-figures-$(1) check-views-$(1) check-views-top-$(1)

# The final netlist runs even when the RTL fails.
four-state-$(1): $(3) $(2)/final/rob.odb
	@mkdir -p $(CHECKS_DIR)/$(1)
	set -o pipefail; { status=0; \
	  if files=$$$$(scripts/design_files $(3)); then \
	    scripts/four_state_sim --out $(CHECKS_DIR)/$(1)/four_state rtl $$$$files || status=1; \
	  else echo "FOUR-STATE FAIL: no RTL file list in $(3)"; status=1; fi; \
	  scripts/four_state_sim --out $(CHECKS_DIR)/$(1)/four_state netlist $(2)/final/rob.v || status=1; \
	  exit $$$$status; } 2>&1 | tee $(CHECKS_DIR)/$(1)/four_state.log

scan-shift-$(1): $(2)/final/rob.odb
	@mkdir -p $(CHECKS_DIR)/$(1)
	set -o pipefail; scripts/scan_shift_sim --out $(CHECKS_DIR)/$(1)/scan_shift $(2)/final/rob.odb 2>&1 \
	  | tee $(CHECKS_DIR)/$(1)/scan_shift.log

# A run that ends without its verdict line fails too.
own-figures-$(1): $(2)/final/rob.odb
	@mkdir -p $(CHECKS_DIR)/$(1)
	set -o pipefail; { THREADS=4 SDC=$(4) STAGE_INPUT=$(2)/final/rob.odb openroad -no_init -no_splash -exit scripts/own_figures.tcl \
	  > $(CHECKS_DIR)/$(1)/own_figures_session.log 2>&1; status=$$$$?; \
	  grep -E '^[a-z_][a-z0-9_]* +[-0-9.]+$$$$|^OWN-FIGURES|rror' $(CHECKS_DIR)/$(1)/own_figures_session.log; \
	  [ $$$$status -eq 0 ] && grep -q '^OWN-FIGURES PASS' $(CHECKS_DIR)/$(1)/own_figures_session.log \
	  || { echo "OWN-FIGURES FAIL: exit status $$$$status, log in $(CHECKS_DIR)/$(1)/own_figures_session.log"; exit 1; }; } \
	  | tee $(CHECKS_DIR)/$(1)/own_figures.log

check-views-$(1): views-$(1)
	@mkdir -p $(CHECKS_DIR)/$(1)
	set -o pipefail; scripts/check_views $(2)/views 2>&1 | tee $(CHECKS_DIR)/$(1)/check_views.log

# Six sessions of sta, one at a time: the block as its views and flat, at each corner.
check-views-top-$(1): views-$(1)
	@mkdir -p $(CHECKS_DIR)/$(1)
	set -o pipefail; scripts/check_views_top $(2)/views --netlist $(2)/final/rob.v --spef $(2)/final/rob.spef \
	  --out $(CHECKS_DIR)/$(1)/views_top 2>&1 | tee $(CHECKS_DIR)/$(1)/check_views_top.log
endef

own-checks: $(addprefix own-checks-,$(REVISIONS))

# Verdict lines of the last run of each check. A check that did not run leaves no log, because
# make signoff clears them first.
own-checks-summary:
	@for name in $(REVISIONS); do checks="$(OWN_CHECKS)"; \
	case $$name in rob_eco*) checks="$$checks power_grid" ;; rob_fast) checks="$$checks check_pins" ;; esac; \
	for check in $$checks; do \
	  lines=$$(grep -h -E '^[A-Z-]+ (PASS|FAIL)' $(CHECKS_DIR)/$$name/$$check.log 2> /dev/null); \
	  if [ -z "$$lines" ]; then echo "$$name $$check: no result"; fi; \
	  while read -r line; do [ -n "$$line" ] && echo "$$name $$check: $$line"; done <<< "$$lines"; \
	done; done

# The speed grade's footprint: its hand-off LEF against the base's, pin for pin
.PHONY: check-pins-rob_fast
check-pins-rob_fast: views-rob views-rob_fast
	@mkdir -p $(CHECKS_DIR)/rob_fast
	set -o pipefail; scripts/check_pins build/flow/views/rob.lef build/fast/views/rob.lef 2>&1 \
	  | tee $(CHECKS_DIR)/rob_fast/check_pins.log

# The base revision's checks under their short names
four-state: four-state-rob
scan-shift: scan-shift-rob
own-figures: own-figures-rob
check-views: check-views-rob

# Views against flat timing at a top, every revision
check-views-top:
	$(MAKE) --no-print-directory --keep-going $(addprefix check-views-top-,$(REVISIONS))

# Every own check on a copy of its input with one fault, where it must fail
check-negatives:
	scripts/check_negatives --out $(CHECKS_DIR)/negatives --figures-database $(FIGURES_DATABASE) \
	  --floorplan-database $(FLOORPLAN_DATABASE) --netlist $(NEGATIVE_NETLIST) --views $(VIEWS_DIR) --spef $(NEGATIVE_SPEF) \
	  --lef $(NEGATIVE_LEF)
