# Killdeer-ROB build

SHELL := /bin/bash
.DEFAULT_GOAL := place

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen
export XDG_RUNTIME_DIR := /tmp/runtime-rob

include flow/settings.mk
-include tb/tb.mk
-include model/model.mk
-include scripts/checks.mk
-include eco/eco.mk
-include eco/eco3.mk
-include grade/fast.mk
include ci.mk

BUILD := build/flow
export FLOW_DIR := flow
export REPORT_DIR := $(BUILD)/reports
export SDC := constraints/rob.sdc
export RTL_FILES ?= $(shell scripts/design_files design.json)

OPENROAD := openroad -no_init -no_splash -exit
# The stages time the func mode with scan_en free (see the constraints); the views hold it by case analysis.
OPENROAD_STAGE := ROB_SCAN_EN_FREE=1 ROB_PORT_SPREAD=1 $(OPENROAD)
FLOW_SCRIPTS := flow/load.tcl flow/reports.tcl $(SDC)
OPENROAD_SETTINGS = $(THREADS) $(CORNERS) $(SS_LIBS) $(FF_LIBS) $(MACRO_LIBS)

.PHONY: synth floorplan pdn global_place place cts global_route route closure final gds views signoff ci-flow check-floorplan clean-flow FORCE

synth: $(BUILD)/synth/rob.v
floorplan: $(BUILD)/floorplan/rob.odb
pdn: $(BUILD)/pdn/rob.odb
global_place: $(BUILD)/global_place/rob.odb
place: $(BUILD)/place/rob.odb
cts: $(BUILD)/cts/rob.odb
global_route: $(BUILD)/global_route/rob.odb
route: $(BUILD)/route/rob.odb
closure: $(BUILD)/closure/rob.odb
final: $(BUILD)/final/rob.odb
gds: $(BUILD)/final/rob.gds

# Each stage reruns only when the hash of its inputs and settings changes
$(BUILD)/%/inputs.sha256: FORCE
	@mkdir -p $(@D) $(REPORT_DIR)
	@scripts/stamp $@ "$(strip $(STAGE_SETTINGS))" $(STAGE_INPUTS)

$(BUILD)/synth/inputs.sha256: STAGE_SETTINGS = $(RTL_FILES) $(SYNTH_LIBS) $(MACRO_LIBS) $(DFF_LIB) $(DFF_DONT_USE) $(ABC_DONT_USE) $(ABC_DELAY_PS) $(ABC_LOAD_FF) $(DRIVER_CELL) $(TIEHI_CELL) $(TIELO_CELL)
$(BUILD)/synth/inputs.sha256: STAGE_INPUTS = flow/synth.tcl $(RTL_FILES)
$(BUILD)/synth/rob.v: $(BUILD)/synth/inputs.sha256
	STAGE_DIR=$(@D) yosys -c flow/synth.tcl > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)

$(BUILD)/floorplan/inputs.sha256: $(BUILD)/synth/rob.v
$(BUILD)/floorplan/inputs.sha256: STAGE_SETTINGS = $(OPENROAD_SETTINGS) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
  $(CORE_SIZE) $(CORE_UTILIZATION) $(CORE_ASPECT) $(CORE_MARGIN) $(SITE) $(TAP_CELL) $(MACRO_HALO) \
  $(STAGING_CHANNEL) $(TRACKER_WEST) $(TRACKER_SPINE) $(TRACKER_PAIR_GAP) $(PIN_LAYER_HORIZONTAL) $(PIN_LAYER_VERTICAL) $(PIN_DISTANCE)
$(BUILD)/floorplan/inputs.sha256: STAGE_INPUTS = flow/floorplan.tcl $(FLOW_SCRIPTS) $(BUILD)/synth/rob.v
$(BUILD)/floorplan/rob.odb: $(BUILD)/floorplan/inputs.sha256
	STAGE_DIR=$(@D) STAGE_INPUT=$(BUILD)/synth/rob.v $(OPENROAD_STAGE) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 || (tail -20 $(@D)/floorplan.log; exit 1)

$(BUILD)/pdn/inputs.sha256: $(BUILD)/floorplan/rob.odb
$(BUILD)/pdn/inputs.sha256: STAGE_SETTINGS = $(OPENROAD_SETTINGS) $(POWER_NET) $(GROUND_NET) $(MACRO_HALO)
$(BUILD)/pdn/inputs.sha256: STAGE_INPUTS = flow/pdn.tcl $(FLOW_SCRIPTS) $(BUILD)/floorplan/rob.odb
$(BUILD)/pdn/rob.odb: $(BUILD)/pdn/inputs.sha256
	STAGE_DIR=$(@D) STAGE_INPUT=$(BUILD)/floorplan/rob.odb $(OPENROAD_STAGE) flow/pdn.tcl > $(@D)/pdn.log 2>&1 || (tail -20 $(@D)/pdn.log; exit 1)

$(BUILD)/global_place/inputs.sha256: $(BUILD)/pdn/rob.odb
$(BUILD)/global_place/inputs.sha256: STAGE_SETTINGS = $(OPENROAD_SETTINGS) $(DONT_USE_CELLS) $(PLACE_DENSITY) \
  $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER) $(ROUTING_ADJUSTMENT) $(SCAN_CHAINS) $(PORT_BUFFER_CELL) \
  $(SPARE_PITCH_UM) $(SPARE_GATES) $(SPARE_FLOP) $(SPARE_TIE_CELL) $(SPARE_DENSE)
$(BUILD)/global_place/inputs.sha256: STAGE_INPUTS = flow/global_place.tcl flow/spares.tcl $(FLOW_SCRIPTS) $(BUILD)/pdn/rob.odb
$(BUILD)/global_place/rob.odb: $(BUILD)/global_place/inputs.sha256
	STAGE_DIR=$(@D) STAGE_INPUT=$(BUILD)/pdn/rob.odb $(OPENROAD_STAGE) flow/global_place.tcl > $(@D)/global_place.log 2>&1 || (tail -20 $(@D)/global_place.log; exit 1)

$(BUILD)/place/inputs.sha256: $(BUILD)/global_place/rob.odb
$(BUILD)/place/inputs.sha256: STAGE_SETTINGS = $(OPENROAD_SETTINGS) $(DONT_USE_CELLS) \
  $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER) $(ROUTING_ADJUSTMENT) $(SETUP_MARGIN_PS) $(MAX_UTILIZATION) $(SLVT_MAX_SHARE)
$(BUILD)/place/inputs.sha256: STAGE_INPUTS = flow/place.tcl $(FLOW_SCRIPTS) $(BUILD)/global_place/rob.odb
$(BUILD)/place/rob.odb: $(BUILD)/place/inputs.sha256
	STAGE_DIR=$(@D) STAGE_INPUT=$(BUILD)/global_place/rob.odb $(OPENROAD_STAGE) flow/place.tcl > $(@D)/place.log 2>&1 || (tail -20 $(@D)/place.log; exit 1)

$(BUILD)/cts/inputs.sha256: $(BUILD)/place/rob.odb
$(BUILD)/cts/inputs.sha256: STAGE_SETTINGS = $(OPENROAD_SETTINGS) $(CTS_CORNERS) $(DONT_USE_CELLS) \
  $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER) $(ROUTING_ADJUSTMENT) $(CTS_ROOT_BUFFER) $(CTS_BUFFERS) \
  $(BALANCE_BUFFER) $(MACRO_TAP_BUFFER) $(BALANCE_STEP_PS) $(GATE_EARLY_PS) $(REGISTER_TREE_GATES) $(SLVT_PORT_CONES) $(LATE_CLOCK_REGISTERS) $(LATE_CLOCK_BUFFER) $(LATE_CLOCK_STAGES) $(LATE_CLOCK_LIMIT_PS) $(LATE_CLOCK_FAST_BUFFER) $(CTS_REPAIR_SLEW_MARGIN) $(MACRO_CLOCK_LEAD_PS) $(MACRO_TAP_REACH_UM) $(SETUP_MARGIN_PS) $(HOLD_MARGIN_PS) $(CLOCK_SLEW_PS) $(MAX_UTILIZATION)
$(BUILD)/cts/inputs.sha256: STAGE_INPUTS = flow/cts.tcl flow/clock_slew.tcl $(FLOW_SCRIPTS) $(BUILD)/place/rob.odb
$(BUILD)/cts/rob.odb: $(BUILD)/cts/inputs.sha256
	CORNERS="$(CTS_CORNERS)" STAGE_DIR=$(@D) STAGE_INPUT=$(BUILD)/place/rob.odb $(OPENROAD_STAGE) flow/cts.tcl > $(@D)/cts.log 2>&1 || (tail -20 $(@D)/cts.log; exit 1)

$(BUILD)/global_route/inputs.sha256: $(BUILD)/cts/rob.odb
$(BUILD)/global_route/inputs.sha256: STAGE_SETTINGS = $(OPENROAD_SETTINGS) $(CTS_CORNERS) $(DONT_USE_CELLS) \
  $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER) $(ROUTING_ADJUSTMENT) $(SETUP_MARGIN_PS) $(GLOBAL_ROUTE_REPAIR_OPTIONS) $(HOLD_MARGIN_PS) $(CLOCK_SLEW_PS) $(MAX_UTILIZATION)
$(BUILD)/global_route/inputs.sha256: STAGE_INPUTS = flow/global_route.tcl flow/clock_slew.tcl $(FLOW_SCRIPTS) $(BUILD)/cts/rob.odb
$(BUILD)/global_route/rob.odb: $(BUILD)/global_route/inputs.sha256
	CORNERS="$(CTS_CORNERS)" STAGE_DIR=$(@D) STAGE_INPUT=$(BUILD)/cts/rob.odb $(OPENROAD_STAGE) flow/global_route.tcl > $(@D)/global_route.log 2>&1 || (tail -20 $(@D)/global_route.log; exit 1)

$(BUILD)/route/inputs.sha256: $(BUILD)/global_route/rob.odb
$(BUILD)/route/inputs.sha256: STAGE_SETTINGS = $(OPENROAD_SETTINGS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER)
$(BUILD)/route/inputs.sha256: STAGE_INPUTS = flow/route.tcl $(FLOW_SCRIPTS) $(BUILD)/global_route/rob.odb
$(BUILD)/route/rob.odb: $(BUILD)/route/inputs.sha256
	STAGE_DIR=$(@D) STAGE_INPUT=$(BUILD)/global_route/rob.odb $(OPENROAD_STAGE) flow/route.tcl > $(@D)/route.log 2>&1 || (tail -20 $(@D)/route.log; exit 1)

# The routed database's parasitics for the closure ECO, from a session that saves no database. An
# extracted database reads back into the router with markers by the million (R24).
$(BUILD)/closure/spef_inputs.sha256: $(BUILD)/route/rob.odb FORCE
	@mkdir -p $(@D) $(REPORT_DIR)
	@scripts/stamp $@ "$(strip $(OPENROAD_SETTINGS) $(RCX_RULES))" flow/extract.tcl $(FLOW_SCRIPTS) $(BUILD)/route/rob.odb
$(BUILD)/closure/route.spef: $(BUILD)/closure/spef_inputs.sha256
	STAGE_INPUT=$(BUILD)/route/rob.odb SPEF=$@ $(OPENROAD_STAGE) flow/extract.tcl > $(@D)/extract.log 2>&1 || (tail -20 $(@D)/extract.log; exit 1)

# The closure ECO and the threshold swaps are stamped apart, so that a change to the swaps does not
# route the closure ECO again. The SPEF is stamped by its own inputs, since it carries a date.
CLOSURE_ECO_SETTINGS = $(OPENROAD_SETTINGS) $(CTS_CORNERS) $(DONT_USE_CELLS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) \
  $(MIN_CLOCK_LAYER) $(ROUTING_ADJUSTMENT) $(CLOSURE_HOLD_MARGIN_PS) $(CLOSURE_ECO_SETUP_MARGIN_PS) $(CLOSURE_SLEW_MARGIN) \
  $(MAX_UTILIZATION) $(RCX_RULES) $(CLOSURE_ECO_REPEATER_UM) $(CLOSURE_ECO_REPEATER_CELL)
$(BUILD)/closure/eco_inputs.sha256: $(BUILD)/route/rob.odb $(BUILD)/closure/route.spef FORCE
	@mkdir -p $(@D) $(REPORT_DIR)
	@scripts/stamp $@ "$(strip $(CLOSURE_ECO_SETTINGS))" flow/closure_eco.tcl flow/reroute.tcl flow/eco_route.tcl \
	  scripts/route_retry flow/unroute_pins.tcl \
	  flow/extract.tcl $(FLOW_SCRIPTS) $(BUILD)/route/rob.odb

# Repair and route are sessions of their own. The closure ECO writes eco.odb itself when nothing needs
# repair, and else the database with the changed nets unrouted.
$(BUILD)/closure/eco.odb: $(BUILD)/closure/eco_inputs.sha256
	rm -f $(@D)/eco.odb $(@D)/eco_guides.odb
	CORNERS="$(CTS_CORNERS)" STAGE_DIR=$(@D) STAGE_INPUT=$(BUILD)/route/rob.odb SPEF=$(@D)/route.spef \
	  $(OPENROAD_STAGE) flow/closure_eco.tcl > $(@D)/closure_eco.log 2>&1 || (tail -20 $(@D)/closure_eco.log; exit 1)
	[ -f $(@D)/eco.odb ] || scripts/route_retry $(@D)/eco_guides.odb $(@D)/eco_route.log $(@D)/retry_pins.txt env \
	  STAGE_INPUT=$(@D)/eco_guides.odb STAGE_OUTPUT=$(@D)/eco.odb ROUTE_DRC=$(REPORT_DIR)/closure_eco_drc.rpt \
	  ROUTE_SUMMARY=$(REPORT_DIR)/closure_eco.txt ROUTE_CLEAN=1 $(OPENROAD_STAGE) flow/eco_route.tcl

$(BUILD)/closure/inputs.sha256: $(BUILD)/closure/eco.odb
$(BUILD)/closure/inputs.sha256: STAGE_SETTINGS = $(OPENROAD_SETTINGS) $(CTS_CORNERS) $(DONT_USE_CELLS) \
  $(CLOSURE_SETUP_MARGIN_PS) $(CLOSURE_HOLD_SWAP_MARGIN_PS) $(CLOCK_SLEW_PS) $(RCX_RULES)
$(BUILD)/closure/inputs.sha256: STAGE_INPUTS = flow/closure.tcl flow/closure_apply.tcl flow/clock_slew.tcl $(FLOW_SCRIPTS) $(BUILD)/closure/eco.odb
$(BUILD)/closure/rob.odb: $(BUILD)/closure/inputs.sha256
	CORNERS="$(CTS_CORNERS)" STAGE_DIR=$(@D) STAGE_INPUT=$(@D)/eco.odb $(OPENROAD_STAGE) flow/closure.tcl > $(@D)/closure.log 2>&1 || (tail -20 $(@D)/closure.log; exit 1)
	STAGE_DIR=$(@D) STAGE_INPUT=$(@D)/eco.odb $(OPENROAD_STAGE) flow/closure_apply.tcl > $(@D)/closure_apply.log 2>&1 || (tail -20 $(@D)/closure_apply.log; exit 1)

# A speed grade may put a second closure round ahead of the final stage
FINAL_INPUT ?= $(BUILD)/closure/rob.odb
$(BUILD)/final/inputs.sha256: $(FINAL_INPUT)
$(BUILD)/final/inputs.sha256: STAGE_SETTINGS = $(OPENROAD_SETTINGS) $(CTS_CORNERS) $(FILL_CELLS) $(RCX_RULES)
$(BUILD)/final/inputs.sha256: STAGE_INPUTS = flow/final.tcl $(FLOW_SCRIPTS) $(FINAL_INPUT)
$(BUILD)/final/rob.odb: $(BUILD)/final/inputs.sha256
	CORNERS="$(CTS_CORNERS)" STAGE_DIR=$(@D) STAGE_INPUT=$(FINAL_INPUT) $(OPENROAD_STAGE) flow/final.tcl > $(@D)/final.log 2>&1 || (tail -20 $(@D)/final.log; exit 1)
$(BUILD)/final/rob.def $(BUILD)/final/rob.v $(BUILD)/final/rob.spef: $(BUILD)/final/rob.odb

# GDS from the DEF and the kit's cell layouts
# The .lyt names its LEF files relative to the DEF, so it is generated beside it. The fakeregfiles have no layout in the kit.
$(BUILD)/final/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(abspath $(@D))

# The DEF has no recipe of its own, so the GDS also names the database, which make does see remade.
$(BUILD)/final/rob.gds: $(BUILD)/final/rob.odb $(BUILD)/final/rob.def $(BUILD)/final/klayout.lyt
	GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name=rob_top -rd in_def=$(BUILD)/final/rob.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
	  -rd tech_file=$(BUILD)/final/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py > $(@D)/gds.log 2>&1 \
	  || (tail -20 $(@D)/gds.log; exit 1)

# Layout picture of the base with its spare cells marked
.PHONY: spare-picture
spare-picture: $(BUILD)/reports/final_spares.png
$(BUILD)/reports/final_spares.png: $(BUILD)/final/rob.odb flow/spare_boxes.tcl scripts/spare_picture
	STAGE_INPUT=$< SPARE_BOXES=$(BUILD)/reports/final_spare_boxes.txt $(OPENROAD) flow/spare_boxes.tcl \
	  > $(BUILD)/reports/spare_boxes.log 2>&1 || (tail -5 $(BUILD)/reports/spare_boxes.log; exit 1)
	scripts/spare_picture $(BUILD)/reports/final_spare_boxes.txt $@

# Hand-off views of each revision, one OpenROAD session a corner
REVISIONS := rob rob_eco1 rob_eco2 rob_eco3 $(if $(filter build/fast,$(BUILD)),,rob_fast)
revision_build = $(if $(filter rob,$(1)),$(BUILD),build/$(patsubst rob_%,%,$(1)))
revision_design = $(if $(filter rob,$(1)),design.json,designs/$(1).json)
VIEWS := $(BUILD)/views
VIEW_FILES := rob.lef rob.v rob.spef rob_func.sdc rob_shift.sdc $(foreach corner,$(VIEW_CORNERS),rob_$(corner).lib rob_$(corner)_early.lib)
views: views-rob

revision_spef = $(call revision_build,$(1))/final/rob.spef
revision_sdc = $(if $(filter rob_fast,$(1)),$(FAST_SDC),$(SDC))

define revision_views
.PHONY: views-$(1)
views-$(1): $(addprefix $(2)/views/,$(VIEW_FILES))
$(2)/views/%: VIEW_SESSION = STAGE_INPUT=$(2)/final/rob.odb SPEF=$(3) VIEWS_DIR=$(2)/views SDC=$(2)/views/rob_views.sdc

# write_timing_model counts an input's driving cell into every arc, so the views are written without one.
$(2)/views/rob_views.sdc: $(4)
	@mkdir -p $$(@D)
	sed '/^set_driving_cell/d' $$< > $$@

$(2)/views/rob.v: $(2)/final/rob.odb
	@mkdir -p $$(@D)
	cp $(2)/final/rob.v $$@

$(2)/views/rob.spef: $(2)/final/rob.odb
	@mkdir -p $$(@D)
	cp $(3) $$@

# Late and early view of a corner: write_timing_model's model and the port figures of one session,
# then flow/view_arcs.py. The late view is named rob_CORNER.lib, the early view rob_CORNER_early.lib.
$(foreach corner,$(VIEW_CORNERS),$(2)/views/rob_$(corner).lib): $(2)/views/rob_%.lib: $(2)/final/rob.odb $(2)/views/rob_views.sdc \
  flow/views.tcl flow/view_arcs.py
	$$(VIEW_SESSION) CORNERS=$$* ROB_MODE=func $(OPENROAD) flow/views.tcl > $(2)/views/views_$$*.log 2>&1 \
	  || (tail -20 $(2)/views/views_$$*.log; exit 1)
	python3 flow/view_arcs.py --model $(2)/views/model_$$*.lib --figures $(2)/views/ports_$$*.txt \
	  --sdc $(2)/views/rob_func.sdc --late $$@ --early $(2)/views/rob_$$*_early.lib.new
	mv $(2)/views/rob_$$*_early.lib.new $(2)/views/rob_$$*_early.lib

$(foreach corner,$(VIEW_CORNERS),$(2)/views/rob_$(corner)_early.lib): $(2)/views/rob_%_early.lib: $(2)/views/rob_%.lib
	@test -s $$@ || { echo "$$@ missing: remove $$< and make it again"; exit 1; }

$(2)/views/rob.lef $(2)/views/rob_func.sdc: $(2)/views/rob_ss.lib

$(2)/views/rob_shift.sdc: $(2)/final/rob.odb $(2)/views/rob_views.sdc flow/views.tcl
	$$(VIEW_SESSION) CORNERS=ss ROB_MODE=shift $(OPENROAD) flow/views.tcl > $(2)/views/views_shift.log 2>&1 \
	  || (tail -20 $(2)/views/views_shift.log; exit 1)
endef

$(foreach name,$(REVISIONS),$(eval $(call revision_views,$(name),$(call revision_build,$(name)),$(call revision_spef,$(name)),$(call revision_sdc,$(name)))))

# Sign-off of the base, the three ECO revisions and the speed grade from a clean checkout. Each run goes ahead whatever the
# verdicts of the others. With -j2 the base's run goes on beside the ECO stages. SIGNOFF_FLAGS passes
# --release or --record on.
SIGNOFF_FLAGS ?=
.PHONY: $(addprefix signoff-,$(REVISIONS))
signoff-rob: gds views-rob
signoff-rob_eco1: eco1 views-rob_eco1
signoff-rob_eco2: eco2 views-rob_eco2
signoff-rob_eco3: eco3 views-rob_eco3
signoff-rob_fast: fast views-rob_fast
$(addprefix signoff-,$(REVISIONS)):
	@mkdir -p build/signoff
	signoff run signoff/$(@:signoff-%=%).toml $(SIGNOFF_FLAGS) --out build/signoff/$(@:signoff-%=%) > build/signoff/$(@:signoff-%=%).log 2>&1; \
	  echo $$? > build/signoff/$(@:signoff-%=%).status; tail -60 build/signoff/$(@:signoff-%=%).log

# Own checks and hand-off of every revision
include scripts/handoff.mk
-include scripts/grid.mk
$(foreach name,$(REVISIONS),$(eval $(call revision_checks,$(name),$(call revision_build,$(name)),$(call revision_design,$(name)),$(call revision_sdc,$(name)))))
$(foreach name,$(REVISIONS),$(eval $(call revision_handoff,$(name),$(call revision_build,$(name)))))

# Own checks of each revision as soon as it is built, beside the sign-off runs, with their status kept
# like the runs'. The nested make takes the final databases as they are (-o), so that it never restamps
# a stage that the outer make is building.
FINAL_DATABASES := $(foreach name,$(REVISIONS),$(call revision_build,$(name))/final/rob.odb)
KEEP_FINAL := $(addprefix -o ,$(FINAL_DATABASES))
OWN_CHECK_TARGETS_rob := own-checks-rob
OWN_CHECK_TARGETS_rob_eco1 := own-checks-rob_eco1 check-power-grid-eco1
OWN_CHECK_TARGETS_rob_eco2 := own-checks-rob_eco2 check-power-grid-eco2
OWN_CHECK_TARGETS_rob_eco3 := own-checks-rob_eco3 check-power-grid-eco3
OWN_CHECK_TARGETS_rob_fast := own-checks-rob_fast check-pins-rob_fast check-skids
.PHONY: $(addprefix checked-,$(REVISIONS))
checked-rob: gds views-rob
checked-rob_eco1: eco1 views-rob_eco1
checked-rob_eco2: eco2 views-rob_eco2
checked-rob_eco3: eco3 views-rob_eco3
checked-rob_fast: fast views-rob_fast views-rob
$(addprefix checked-,$(REVISIONS)):
	@mkdir -p $(CHECKS_DIR)/$(@:checked-%=%)
	rm -f $(CHECKS_DIR)/$(@:checked-%=%)/*.log
	$(MAKE) --no-print-directory --keep-going --output-sync=target $(KEEP_FINAL) $(OWN_CHECK_TARGETS_$(@:checked-%=%)); \
	  echo $$? > $(CHECKS_DIR)/$(@:checked-%=%).status

# The hand-off is built after every sign-off run, whatever its verdict, so that the record is
# complete. The target fails if any run, check or folder failed. Make starts ready jobs in the order of
# the prerequisites, so eco3 and fast come first: the base and ECO stages are the longest chain, the
# speed grade's layout the next, and neither then waits for a slot behind a sign-off run.
signoff: eco3 $(if $(filter build/fast,$(BUILD)),,fast) $(addprefix signoff-,$(REVISIONS)) $(addprefix checked-,$(REVISIONS))
	@status=0; \
	  for name in $(REVISIONS); do echo "$$name: signoff exit status $$(cat build/signoff/$$name.status)," \
	    "own checks exit status $$(cat $(CHECKS_DIR)/$$name.status)"; \
	    [ "$$(cat build/signoff/$$name.status)" = 0 ] && [ "$$(cat $(CHECKS_DIR)/$$name.status)" = 0 ] || status=1; done; \
	  $(MAKE) --no-print-directory --keep-going $(KEEP_FINAL) handoff spare-picture || status=1; \
	  $(MAKE) --no-print-directory own-checks-summary; \
	  exit $$status

# Floorplan and scan targets, at the floorplan and after stitching
check-floorplan: $(BUILD)/floorplan/rob.odb $(BUILD)/global_place/rob.odb
	CHECK_STAGE=floorplan CHECK_DB=$(BUILD)/floorplan/rob.odb $(OPENROAD) scripts/check_floorplan.tcl
	CHECK_STAGE=global_place CHECK_DB=$(BUILD)/global_place/rob.odb $(OPENROAD) scripts/check_floorplan.tcl

ci-flow: global_place check-floorplan

clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/global_place $(BUILD)/place $(BUILD)/cts \
	  $(BUILD)/global_route $(BUILD)/route $(BUILD)/closure $(BUILD)/final $(VIEWS) $(REPORT_DIR)

FORCE:

.DELETE_ON_ERROR:
