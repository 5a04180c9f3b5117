# Own checks: four-state reset, scan shift, figures that signoff does not measure, hand-off views

CHECKS_DIR := build/checks
SCAN_DATABASE ?= build/flow/final/rob.odb
FIGURES_DATABASE ?= build/flow/final/rob.odb
VIEWS_DIR ?= build/flow/views

# Inputs of the negative cases
NEGATIVE_NETLIST ?= build/flow/final/rob.v
FLOORPLAN_DATABASE ?= build/flow/global_place/rob.odb

.PHONY: four-state scan-shift own-figures check-views check-negatives

four-state: build/flow/synth/rob.v
	scripts/four_state_sim --out $(CHECKS_DIR)/four_state rtl
	scripts/four_state_sim --out $(CHECKS_DIR)/four_state netlist build/flow/synth/rob.v

scan-shift:
	scripts/scan_shift_sim --out $(CHECKS_DIR)/scan_shift $(SCAN_DATABASE)

own-figures:
	@mkdir -p $(CHECKS_DIR)
	@THREADS=4 STAGE_INPUT=$(FIGURES_DATABASE) openroad -no_init -no_splash -exit scripts/own_figures.tcl \
	  > $(CHECKS_DIR)/own_figures.log 2>&1; status=$$?; \
	  grep -E '^[a-z_]+ +[-0-9.]+$$|^OWN-FIGURES|rror' $(CHECKS_DIR)/own_figures.log; exit $$status

check-views:
	scripts/check_views $(VIEWS_DIR)

# Every own check on a copy of its input with one fault, where it must fail
check-negatives:
	scripts/check_negatives --out $(CHECKS_DIR)/negatives --figures-database $(FIGURES_DATABASE) \
	  --floorplan-database $(FLOORPLAN_DATABASE) --netlist $(NEGATIVE_NETLIST) --views $(VIEWS_DIR)
