# Speed grade rob_fast: rob_eco3's function at 1.2 GHz, from its own patched copy of the sources

FAST_RTL_PATCHES := $(ECO_RTL_PATCHES_eco3) grade/fast_rtl.patch
FAST_TB_PATCHES := $(ECO_TB_PATCHES_eco3)
# Modules that the timing patch adds, each in a file of its own
FAST_EXTRA_RTL := rtl/rob_copy_bit.sv rtl/rob_select.sv
FAST_RTL_FILES = $(addprefix build/fast/src/,$(RTL_FILES) $(FAST_EXTRA_RTL))
FAST_SDC := build/fast/src/rob_fast.sdc

# ABC's delay target scales with the period (700 ps at 943 ps)
FAST_ABC_DELAY_PS := 618

.PHONY: fast fast-sources fast-synth fast-place check-skids
fast: build/fast/final/rob.odb build/fast/final/rob.gds designs/rob_fast.json
fast-sources: build/fast/src/rtl.done build/fast/src/tb.done $(FAST_SDC) designs/rob_fast.json

# Patched copies of rtl/ and tb/
build/fast/src/rtl.done: $(filter rtl/%,$(ECO_SOURCES)) $(FAST_RTL_PATCHES)
	rm -rf build/fast/src/rtl
	mkdir -p build/fast/src
	cp -r rtl build/fast/src/
	for patch in $(FAST_RTL_PATCHES); do patch -d build/fast/src -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

build/fast/src/tb.done: $(filter tb/%,$(ECO_SOURCES)) $(FAST_TB_PATCHES)
	rm -rf build/fast/src/tb
	mkdir -p build/fast/src
	cp -r tb build/fast/src/
	for patch in $(FAST_TB_PATCHES); do patch -d build/fast/src -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# The design file with the grade's sources, clocks and constraints
designs/rob_fast.json: design.json build/fast/src/rtl.done build/fast/src/tb.done
	mkdir -p designs
	sed -e 's#"rtl/#"build/fast/src/rtl/#g' -e 's#"tb/#"build/fast/src/tb/#g' \
	  -e 's#"constraints/rob.sdc"#"$(FAST_SDC)"#' \
	  -e 's#"\(period\|target\)_ns": 0.943#"\1_ns": 0.833#' -e 's#"\(period\|target\)_ns": 1.886#"\1_ns": 1.666#' \
	  -e 's#^\( *\)"build/fast/src/rtl/rob_trk.sv"$$#&,\n\1"build/fast/src/rtl/rob_copy_bit.sv",\n\1"build/fast/src/rtl/rob_select.sv"#' design.json > $@.new
	test "$$(grep -c '_ns": 0.833\|_ns": 1.666\|$(FAST_SDC)\|rob_copy_bit.sv\|rob_select.sv' $@.new)" -eq 7 || { echo "$@: design.json changed shape"; exit 1; }
	mv $@.new $@

# The grade's constraints differ from the base's in the title and the three period lines only.
$(FAST_SDC): constraints/rob.sdc grade/rob_fast_sdc.sed
	@mkdir -p $(@D)
	sed -f grade/rob_fast_sdc.sed $< > $@.new
	test "$$(diff $< $@.new | grep -c '^>')" -eq 4 || { echo "$@: the base constraints changed shape"; exit 1; }
	mv $@.new $@

# The base's stages after synthesis, run in build/fast on the grade's netlist and constraints
FAST_MAKE = $(MAKE) --no-print-directory BUILD=build/fast SDC=$(FAST_SDC) RTL_FILES="$(FAST_RTL_FILES)" \
  ABC_DELAY_PS=$(FAST_ABC_DELAY_PS) SLVT_PORT_CONES="dma_ready ack_ready cpl_ready" \
  GLOBAL_ROUTE_REPAIR_OPTIONS=-skip_buffer_removal FINAL_INPUT=build/fast/closure2/rob.odb \
  -o build/fast/synth/rob.v

fast-synth: build/fast/synth/rob.v

fast-place: fast-sources build/fast/synth/rob.v
	$(FAST_MAKE) place

# Any base stage on the grade, for example make fast-stage-global_route
fast-stage-%: fast-sources build/fast/synth/rob.v
	$(FAST_MAKE) $*

# Clock tree ECO
# After the reset change the tree left one DMA skid register 48.8 ps before the port registers' mean
# arrival and u_in's header registers up to 43.4 ps after it, against sign-off's 41.65 ps (R40). The edit
# holds them to FAST_TREE_SKEW_PS ahead of the second closure round, which repairs on the edited tree.
TREE := build/fast/tree
FAST_TREE_SKEW_PS := 36
# Clock, reset and scan-enable ports carry no port budget of clk
TREE_SKIP_PORTS := clk reg_clk rst_n reg_rst_n scan_en
$(TREE)/spef_inputs.sha256: build/fast/closure/rob.odb FORCE
	@mkdir -p $(@D)/reports
	@scripts/stamp $@ "$(strip $(OPENROAD_SETTINGS) $(RCX_RULES))" flow/extract.tcl $(FLOW_SCRIPTS) build/fast/closure/rob.odb

$(TREE)/route.spef: $(TREE)/spef_inputs.sha256
	STAGE_INPUT=build/fast/closure/rob.odb SPEF=$@ $(OPENROAD_STAGE) flow/extract.tcl > $(@D)/extract.log 2>&1 \
	  || (tail -20 $(@D)/extract.log; exit 1)

$(TREE)/inputs.sha256: build/fast/closure/rob.odb $(TREE)/route.spef FORCE
	@mkdir -p $(@D)/reports
	@scripts/stamp $@ "$(strip $(OPENROAD_SETTINGS) $(CTS_CORNERS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER) \
	  $(ROUTING_ADJUSTMENT) $(RCX_RULES) $(FAST_TREE_SKEW_PS) $(TREE_SKIP_PORTS))" flow/tree_eco.tcl flow/reroute.tcl \
	  flow/eco_route.tcl scripts/route_retry flow/unroute_pins.tcl flow/extract.tcl $(FLOW_SCRIPTS) build/fast/closure/rob.odb

# The edit writes rob.odb itself when no net changed, and else the database with the changed nets unrouted.
$(TREE)/rob.odb: $(TREE)/inputs.sha256
	rm -f $(@D)/rob.odb $(@D)/eco_guides.odb
	CORNERS="$(CTS_CORNERS)" STAGE_DIR=$(@D) STAGE_INPUT=build/fast/closure/rob.odb SPEF=$(@D)/route.spef \
	  TREE_CLOCK=clk TREE_PORT_SKEW_PS=$(FAST_TREE_SKEW_PS) TREE_SKIP_PORTS="$(TREE_SKIP_PORTS)" \
	  REPORT_DIR=$(@D)/reports $(OPENROAD_STAGE) flow/tree_eco.tcl > $(@D)/tree_eco.log 2>&1 \
	  || (tail -20 $(@D)/tree_eco.log; exit 1)
	[ -f $(@D)/rob.odb ] || scripts/route_retry $(@D)/eco_guides.odb $(@D)/eco_route.log $(@D)/retry_pins.txt env \
	  STAGE_INPUT=$(@D)/eco_guides.odb STAGE_OUTPUT=$(@D)/rob.odb ROUTE_DRC=$(@D)/reports/tree_eco_drc.rpt \
	  ROUTE_SUMMARY=$(@D)/reports/tree_eco.txt ROUTE_CLEAN=1 REPORT_DIR=$(@D)/reports $(OPENROAD_STAGE) flow/eco_route.tcl

# Second closure round
# The closure ECO's repair reads estimated wires on the nets that it changes, and on the grade one
# rebuffered dma_ready net came back from the route 33 um long (R34). The closure ECO, its route and
# the threshold swaps run once more on the closed database, with reports of their own.
CLOSURE2 := build/fast/closure2
# Its repair times changed nets on placement estimates too, so the long nets of paths that sign-off's
# parasitics still read under the margin take a repeater first (R37).
FAST_REPEATER_UM := 50
$(CLOSURE2)/spef_inputs.sha256: $(TREE)/rob.odb FORCE
	@mkdir -p $(@D)/reports
	@scripts/stamp $@ "$(strip $(OPENROAD_SETTINGS) $(RCX_RULES))" flow/extract.tcl $(FLOW_SCRIPTS) $(TREE)/rob.odb

$(CLOSURE2)/route.spef: $(CLOSURE2)/spef_inputs.sha256
	STAGE_INPUT=$(TREE)/rob.odb SPEF=$@ $(OPENROAD_STAGE) flow/extract.tcl > $(@D)/extract.log 2>&1 \
	  || (tail -20 $(@D)/extract.log; exit 1)

$(CLOSURE2)/eco_inputs.sha256: $(TREE)/rob.odb $(CLOSURE2)/route.spef FORCE
	@mkdir -p $(@D)/reports
	@scripts/stamp $@ "$(strip $(CLOSURE_ECO_SETTINGS) $(FAST_REPEATER_UM))" flow/closure_eco.tcl flow/reroute.tcl flow/eco_route.tcl \
	  scripts/route_retry flow/unroute_pins.tcl flow/extract.tcl $(FLOW_SCRIPTS) $(TREE)/rob.odb

$(CLOSURE2)/eco.odb: $(CLOSURE2)/eco_inputs.sha256
	rm -f $(@D)/eco.odb $(@D)/eco_guides.odb
	CORNERS="$(CTS_CORNERS)" STAGE_DIR=$(@D) STAGE_INPUT=$(TREE)/rob.odb SPEF=$(@D)/route.spef \
	  CLOSURE_ECO_REPEATER_UM=$(FAST_REPEATER_UM) \
	  REPORT_DIR=$(@D)/reports $(OPENROAD_STAGE) flow/closure_eco.tcl > $(@D)/closure_eco.log 2>&1 \
	  || (tail -20 $(@D)/closure_eco.log; exit 1)
	[ -f $(@D)/eco.odb ] || scripts/route_retry $(@D)/eco_guides.odb $(@D)/eco_route.log $(@D)/retry_pins.txt env \
	  STAGE_INPUT=$(@D)/eco_guides.odb STAGE_OUTPUT=$(@D)/eco.odb ROUTE_DRC=$(@D)/reports/closure_eco_drc.rpt \
	  ROUTE_SUMMARY=$(@D)/reports/closure_eco.txt ROUTE_CLEAN=1 REPORT_DIR=$(@D)/reports $(OPENROAD_STAGE) flow/eco_route.tcl

$(CLOSURE2)/inputs.sha256: $(CLOSURE2)/eco.odb
$(CLOSURE2)/inputs.sha256: STAGE_SETTINGS = $(OPENROAD_SETTINGS) $(CTS_CORNERS) $(DONT_USE_CELLS) \
  $(CLOSURE_SETUP_MARGIN_PS) $(CLOSURE_HOLD_SWAP_MARGIN_PS) $(CLOCK_SLEW_PS) $(RCX_RULES)
$(CLOSURE2)/inputs.sha256: STAGE_INPUTS = flow/closure.tcl flow/closure_apply.tcl flow/clock_slew.tcl $(FLOW_SCRIPTS) \
  $(CLOSURE2)/eco.odb

$(CLOSURE2)/rob.odb: $(CLOSURE2)/inputs.sha256
	CORNERS="$(CTS_CORNERS)" STAGE_DIR=$(@D) STAGE_INPUT=$(@D)/eco.odb REPORT_DIR=$(@D)/reports $(OPENROAD_STAGE) \
	  flow/closure.tcl > $(@D)/closure.log 2>&1 || (tail -20 $(@D)/closure.log; exit 1)
	STAGE_DIR=$(@D) STAGE_INPUT=$(@D)/eco.odb REPORT_DIR=$(@D)/reports $(OPENROAD_STAGE) flow/closure_apply.tcl \
	  > $(@D)/closure_apply.log 2>&1 || (tail -20 $(@D)/closure_apply.log; exit 1)

# The nested make owns build/fast's stages, so its own copy of these rules is left out.
ifneq ($(BUILD),build/fast)

# Synthesis in the copy, as for the ECO revisions, so that the netlist does not depend on the build
# folder's path, which names Yosys's internal cells and so sets their order.
build/fast/synth/inputs.sha256: build/fast/src/rtl.done FORCE
	@mkdir -p $(@D) build/fast/reports
	@scripts/stamp $@ "$(strip $(ECO_SYNTH_SETTINGS) $(FAST_ABC_DELAY_PS) $(FAST_EXTRA_RTL))" flow/synth.tcl $(FAST_RTL_FILES)

build/fast/synth/rob.v: build/fast/synth/inputs.sha256
	cd build/fast/src && STAGE_DIR=../synth REPORT_DIR=../reports ABC_DELAY_PS=$(FAST_ABC_DELAY_PS) \
	  RTL_FILES="$(RTL_FILES) $(FAST_EXTRA_RTL)" yosys -c $(abspath flow/synth.tcl) \
	  > ../synth/synth.log 2>&1 || (tail -20 ../synth/synth.log; exit 1)

build/fast/final/rob.odb: fast-sources build/fast/synth/rob.v FORCE
	$(FAST_MAKE) gds

build/fast/final/rob.gds build/fast/final/rob.def build/fast/final/rob.v build/fast/final/rob.spef: build/fast/final/rob.odb
endif

# Worst path of each class on one of the grade's databases, at SS
CLASSES_INPUT ?= build/fast/place/rob.odb
CLASSES_SPEF ?=
CLASSES_PROPAGATED ?= 0
CLASSES_OUT ?= build/fast/reports/path_classes.txt
.PHONY: fast-classes
fast-classes:
	@mkdir -p $(dir $(CLASSES_OUT))
	STAGE_INPUT=$(CLASSES_INPUT) SPEF=$(CLASSES_SPEF) PROPAGATED=$(CLASSES_PROPAGATED) PATH_CLASSES=$(CLASSES_OUT) SDC=$(FAST_SDC) CORNERS=ss \
	  $(OPENROAD_STAGE) scripts/path_classes.tcl > $(CLASSES_OUT:.txt=.log) 2>&1 || (tail -20 $(CLASSES_OUT:.txt=.log); exit 1)
	cat $(CLASSES_OUT)

# Cells of a final database by kind and threshold, hold buffers and repair buffers apart
CELL_MIX_INPUT ?= build/fast/final/rob.odb
CELL_MIX_OUT ?= build/fast/reports/cell_mix.txt
.PHONY: cell-mix
cell-mix:
	@mkdir -p $(dir $(CELL_MIX_OUT))
	CELL_MIX_INPUT=$(CELL_MIX_INPUT) $(OPENROAD) scripts/cell_mix.tcl > $(CELL_MIX_OUT:.txt=.log) 2>&1 || (tail -20 $(CELL_MIX_OUT:.txt=.log); exit 1)
	sed -n '/^# Cells by kind/,$$p' $(CELL_MIX_OUT:.txt=.log) > $(CELL_MIX_OUT)
	test -s $(CELL_MIX_OUT)
	cat $(CELL_MIX_OUT)

# The grade's skid against the base's under random traffic, back-pressure and resets
check-skids: fast-sources
	@mkdir -p $(CHECKS_DIR)/rob_fast
	set -o pipefail; grade/check_skids --out $(CHECKS_DIR)/rob_fast/skids 2>&1 | tee $(CHECKS_DIR)/rob_fast/check_skids.log

# Clock wiring of a final database, drawn with every other net hidden
CLOCK_PICTURE_INPUT ?= build/fast/final/rob.odb
CLOCK_PICTURE_OUT ?= build/fast/reports/final_clock.png
.PHONY: clock-picture
clock-picture:
	@mkdir -p $(dir $(CLOCK_PICTURE_OUT))
	rm -f $(CLOCK_PICTURE_OUT)
	CLOCK_PICTURE_INPUT=$(CLOCK_PICTURE_INPUT) CLOCK_PICTURE_OUT=$(CLOCK_PICTURE_OUT) $(OPENROAD) scripts/clock_picture.tcl \
	  > $(CLOCK_PICTURE_OUT:.png=.log) 2>&1 || (tail -20 $(CLOCK_PICTURE_OUT:.png=.log); exit 1)
	test -s $(CLOCK_PICTURE_OUT)
