# Late changes: patched sources and synthesis of every ECO revision, layouts of eco1 and eco2

# eco3 is a metal-only edit of eco2's netlist with spare cells, so its layout is not made here.
ECO_REVISIONS := eco1 eco2 eco3
ECO_LAYOUT_REVISIONS := eco1 eco2
ECO_SOURCES := $(shell find rtl tb -type f)

# Patches by revision, applied in this order
ECO_RTL_PATCHES_eco1 := eco/eco1_rtl.patch
ECO_RTL_PATCHES_eco2 := eco/eco1_rtl.patch eco/eco2_rtl.patch
ECO_RTL_PATCHES_eco3 := eco/eco1_rtl.patch eco/eco2_rtl.patch eco/eco3_rtl.patch
ECO_TB_PATCHES_eco1 := eco/eco1_tb.patch
ECO_TB_PATCHES_eco2 := eco/eco1_tb.patch eco/eco2_tb.patch
ECO_TB_PATCHES_eco3 := eco/eco1_tb.patch eco/eco2_tb.patch eco/eco3_tb.patch

# Each revision starts from the routed database of the one before
ECO_START_eco1 := build/flow/final/rob.odb
ECO_START_eco2 := build/eco1/final/rob.odb

# Registers and macros whose inputs the patch changes, and new registers, as regular expressions on the
# RTL names of the netlist's registers and macros. The copy is stopped wherever the structure proves a net
# equal to one of the database, and the equivalence check of each revision proves these lists complete.
ECO_CHANGED_eco1 := u_trk\.upd_count\[[0-3]\] u_trk\.upd_ack u_trk\.upd_credit u_trk\.rdq_count\[[0-3]\] u_trk\.wb_count\[[0-3]\] \
  u_trk\.ack_req_valid u_in\.ack_used\[[0-3]\] u_trk\.u_st_3\.u_macro
ECO_NEW_REGISTERS_eco1 :=
ECO_CHANGED_eco2 := u_csr\.axil_rdata\[17\]
ECO_NEW_REGISTERS_eco2 := u_stat\.overrun_seen

# Flops that Yosys names after another wire once the patch is in, new name first. In the base the UPD
# count drives the state write word and the credit flop drives the credit port, and both lose that alias.
ECO_RENAMED_eco1 := u_trk.upd_count[0]=u_trk.state_word[24] u_trk.upd_count[1]=u_trk.state_word[25] \
  u_trk.upd_count[2]=u_trk.state_word[26] u_trk.upd_count[3]=u_trk.state_word[27] u_trk.upd_credit=u_trk.ack_credit_free
ECO_RENAMED_eco2 := $(ECO_RENAMED_eco1)

# The rows take the implant of the cells beside them, so every flavour needs its own filler.
ECO_FILL_CELLS := $(foreach flavour,R L SL,FILLERxp5_ASAP7_75t_$(flavour))

.PHONY: eco eco-sources eco-designs eco-synth $(ECO_LAYOUT_REVISIONS) eco-place-test
eco: $(ECO_LAYOUT_REVISIONS)
eco-sources: $(foreach revision,$(ECO_REVISIONS),build/$(revision)/src/rtl.done build/$(revision)/src/tb.done)
eco-designs: $(foreach revision,$(ECO_REVISIONS),designs/rob_$(revision).json)
eco-synth: $(foreach revision,$(ECO_REVISIONS),build/$(revision)/synth/rob.v)

define eco_sources
# Patched copies of rtl/ and tb/
build/$(1)/src/rtl.done: $(filter rtl/%,$(ECO_SOURCES)) $(ECO_RTL_PATCHES_$(1))
	rm -rf build/$(1)/src/rtl
	mkdir -p build/$(1)/src
	cp -r rtl build/$(1)/src/
	for patch in $(ECO_RTL_PATCHES_$(1)); do patch -d build/$(1)/src -p1 --forward --no-backup-if-mismatch < $$$$patch || exit 1; done
	touch $$@

build/$(1)/src/tb.done: $(filter tb/%,$(ECO_SOURCES)) $(ECO_TB_PATCHES_$(1))
	rm -rf build/$(1)/src/tb
	mkdir -p build/$(1)/src
	cp -r tb build/$(1)/src/
	for patch in $(ECO_TB_PATCHES_$(1)); do patch -d build/$(1)/src -p1 --forward --no-backup-if-mismatch < $$$$patch || exit 1; done
	touch $$@

# design.json with every rtl/ and tb/ path moved to the patched copies
designs/rob_$(1).json: design.json build/$(1)/src/rtl.done build/$(1)/src/tb.done
	mkdir -p designs
	sed -e 's#"rtl/#"build/$(1)/src/rtl/#g' -e 's#"tb/#"build/$(1)/src/tb/#g' design.json > $$@

# Synthesis of the patched RTL with the base script
build/$(1)/synth/inputs.sha256: build/$(1)/src/rtl.done FORCE
	@mkdir -p $$(@D) build/$(1)/reports
	@scripts/stamp $$@ "$$(strip $$(ECO_SYNTH_SETTINGS))" flow/synth.tcl $$(addprefix build/$(1)/src/,$$(RTL_FILES))

# Yosys runs in the copy so that the source paths, which name its internal cells and so set their order,
# are the base's. The logic of every unchanged module then maps exactly as in the base netlist.
build/$(1)/synth/rob.v: build/$(1)/synth/inputs.sha256
	cd build/$(1)/src && STAGE_DIR=../synth REPORT_DIR=../reports yosys -c $$(abspath flow/synth.tcl) \
	  > ../synth/synth.log 2>&1 || (tail -20 ../synth/synth.log; exit 1)
endef

define eco_revision
$(1): build/$(1)/final/rob.odb build/$(1)/final/rob.gds designs/rob_$(1).json

# ECO on the routed database
build/$(1)/final/inputs.sha256: build/$(1)/synth/rob.v $(ECO_START_$(1)) FORCE
	@mkdir -p $$(@D) build/$(1)/reports
	@scripts/stamp $$@ "$$(strip $$(ECO_SETTINGS) $(ECO_FILL_CELLS) $(ECO_CHANGED_$(1)) $(ECO_NEW_REGISTERS_$(1)) $(ECO_RENAMED_$(1)))" flow/eco.tcl flow/reroute.tcl flow/eco_route.tcl flow/closure_eco.tcl scripts/route_retry flow/unroute_pins.tcl flow/closure.tcl flow/closure_apply.tcl flow/clock_slew.tcl flow/write_netlist.tcl flow/extract.tcl $$(FLOW_SCRIPTS) build/$(1)/synth/rob.v $(ECO_START_$(1))

build/$(1)/final/rob.odb: build/$(1)/final/inputs.sha256
	CORNERS="$$(CTS_CORNERS)" ECO_NAME=$(1) ECO_NETLIST=build/$(1)/synth/rob.v STAGE_INPUT=$(ECO_START_$(1)) STAGE_DIR=$$(@D) \
	  ECO_CHANGED='$(ECO_CHANGED_$(1))' ECO_NEW_REGISTERS='$(ECO_NEW_REGISTERS_$(1))' ECO_RENAMED='$(ECO_RENAMED_$(1))' \
	  FILL_CELLS='$(ECO_FILL_CELLS)' \
	  REPORT_DIR=build/$(1)/reports $$(OPENROAD_STAGE) flow/eco.tcl > $$(@D)/eco.log 2>&1 || (tail -20 $$(@D)/eco.log; exit 1)
	scripts/route_retry $$(@D)/eco_guides.odb $$(@D)/eco_route.log $$(@D)/retry_pins.txt env \
	  STAGE_INPUT=$$(@D)/eco_guides.odb STAGE_OUTPUT=$$(@D)/eco_routed.odb ROUTE_DRC=build/$(1)/reports/$(1)_route_drc.rpt \
	  ROUTE_SUMMARY=build/$(1)/reports/$(1)_patch.txt ROUTE_CLEAN=0 FILL_START=$$(@D)/fill_start.txt FILL_CELLS='$(ECO_FILL_CELLS)' \
	  $$(OPENROAD_STAGE) flow/eco_route.tcl
	mkdir -p $$(@D)/swaps build/$(1)/reports/swaps
	CORNERS="$$(CTS_CORNERS)" STAGE_DIR=$$(@D)/swaps STAGE_INPUT=$$(@D)/eco_routed.odb REPORT_DIR=build/$(1)/reports/swaps \
	  $$(OPENROAD_STAGE) flow/closure.tcl > $$(@D)/swaps/closure.log 2>&1 || (tail -20 $$(@D)/swaps/closure.log; exit 1)
	STAGE_DIR=$$(@D)/swaps STAGE_INPUT=$$(@D)/eco_routed.odb $$(OPENROAD_STAGE) flow/closure_apply.tcl > $$(@D)/swaps/closure_apply.log 2>&1 \
	  || (tail -20 $$(@D)/swaps/closure_apply.log; exit 1)
	STAGE_INPUT=$$(@D)/swaps/rob.odb SPEF=$$(@D)/swaps/rob.spef $$(OPENROAD_STAGE) flow/extract.tcl > $$(@D)/swaps/extract.log 2>&1 \
	  || (tail -20 $$(@D)/swaps/extract.log; exit 1)
	rm -f $$(@D)/eco.odb $$(@D)/hold_guides.odb
	CORNERS="$$(CTS_CORNERS)" CLOSURE_ECO_HOLD_ONLY=1 STAGE_DIR=$$(@D) STAGE_INPUT=$$(@D)/swaps/rob.odb SPEF=$$(@D)/swaps/rob.spef \
	  REPORT_DIR=build/$(1)/reports \
	  $$(OPENROAD_STAGE) flow/closure_eco.tcl > $$(@D)/hold_eco.log 2>&1 || (tail -20 $$(@D)/hold_eco.log; exit 1)
	[ -f $$(@D)/eco.odb ] || scripts/route_retry $$(@D)/hold_guides.odb $$(@D)/hold_route.log $$(@D)/hold_retry_pins.txt env \
	  STAGE_INPUT=$$(@D)/hold_guides.odb STAGE_OUTPUT=$$(@D)/eco.odb ROUTE_DRC=build/$(1)/reports/$(1)_hold_route_drc.rpt \
	  ROUTE_SUMMARY=build/$(1)/reports/closure_eco.txt ROUTE_CLEAN=0 FILL_START=$$(@D)/fill_start.txt FILL_CELLS='$(ECO_FILL_CELLS)' \
	  $$(OPENROAD_STAGE) flow/eco_route.tcl
	CORNERS="$$(CTS_CORNERS)" STAGE_DIR=$$(@D) STAGE_INPUT=$$(@D)/eco.odb REPORT_DIR=build/$(1)/reports \
	  $$(OPENROAD_STAGE) flow/closure.tcl > $$(@D)/closure.log 2>&1 || (tail -20 $$(@D)/closure.log; exit 1)
	STAGE_DIR=$$(@D) STAGE_INPUT=$$(@D)/eco.odb $$(OPENROAD_STAGE) flow/closure_apply.tcl > $$(@D)/closure_apply.log 2>&1 \
	  || (tail -20 $$(@D)/closure_apply.log; exit 1)
	STAGE_DIR=$$(@D) STAGE_INPUT=$$(@D)/rob.odb $$(OPENROAD) flow/write_netlist.tcl > $$(@D)/write_netlist.log 2>&1 \
	  || (tail -20 $$(@D)/write_netlist.log; exit 1)
	STAGE_INPUT=$$(@D)/rob.odb SPEF=$$(@D)/rob.spef $$(OPENROAD) flow/extract.tcl > $$(@D)/extract.log 2>&1 \
	  || (tail -20 $$(@D)/extract.log; exit 1)
build/$(1)/final/rob.spef: build/$(1)/final/rob.odb

# GDS from the DEF and the kit's cell layouts. The fakeregfiles have no layout in the kit.
build/$(1)/final/klayout.lyt: $$(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $$(@D)
	python3 $$(FLOW_HOME)/util/generate_klayout_tech.py --template $$< --output $$@ \
	  --lef-files $$(TECH_LEF) $$(CELL_LEFS) $$(MACRO_LEFS) --reference-dir $$(abspath $$(@D))

build/$(1)/final/rob.gds: build/$(1)/final/rob.odb build/$(1)/final/klayout.lyt
	GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name=rob_top -rd in_def=build/$(1)/final/rob.def \
	  -rd in_files="$$(ECO_CELL_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$$@ \
	  -rd tech_file=build/$(1)/final/klayout.lyt -r $$(FLOW_HOME)/util/def2stream.py > $$(@D)/gds.log 2>&1 \
	  || (tail -20 $$(@D)/gds.log; exit 1)
endef

ECO_CELL_GDS = $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)
ECO_SYNTH_SETTINGS = $(RTL_FILES) $(SYNTH_LIBS) $(MACRO_LIBS) $(DFF_LIB) $(DFF_DONT_USE) $(ABC_DONT_USE) \
  $(ABC_DELAY_PS) $(ABC_LOAD_FF) $(DRIVER_CELL) $(TIEHI_CELL) $(TIELO_CELL)
ECO_SETTINGS = $(OPENROAD_SETTINGS) $(DONT_USE_CELLS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) \
  $(MIN_CLOCK_LAYER) $(ROUTING_ADJUSTMENT) $(SETUP_MARGIN_PS) $(HOLD_MARGIN_PS) $(MAX_UTILIZATION) \
  $(CLOSURE_SETUP_MARGIN_PS) $(CLOSURE_HOLD_SWAP_MARGIN_PS) $(CLOCK_SLEW_PS) $(RCX_RULES)

$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_sources,$(revision))))
$(foreach revision,$(ECO_LAYOUT_REVISIONS),$(eval $(call eco_revision,$(revision))))

# Patch and placement alone on the placed base, to size each patch before a routed base exists
ECO_PLACE_START_eco1 := build/flow/place/rob.odb
ECO_PLACE_START_eco2 := build/eco1/place_test/rob.odb

eco-place-test: $(foreach revision,$(ECO_LAYOUT_REVISIONS),build/$(revision)/place_test/rob.odb)

define eco_place_test
build/$(1)/place_test/rob.odb: build/$(1)/synth/rob.v $(ECO_PLACE_START_$(1)) flow/eco.tcl
	mkdir -p $$(@D)
	ECO_NAME=$(1) ECO_NETLIST=build/$(1)/synth/rob.v STAGE_INPUT=$(ECO_PLACE_START_$(1)) STAGE_DIR=$$(@D) ECO_ROUTE=0 \
	  ECO_CHANGED='$(ECO_CHANGED_$(1))' ECO_NEW_REGISTERS='$(ECO_NEW_REGISTERS_$(1))' ECO_RENAMED='$(ECO_RENAMED_$(1))' \
	  REPORT_DIR=$$(@D) $$(OPENROAD_STAGE) flow/eco.tcl > $$(@D)/eco.log 2>&1 || (tail -20 $$(@D)/eco.log; exit 1)
endef

$(foreach revision,$(ECO_LAYOUT_REVISIONS),$(eval $(call eco_place_test,$(revision))))
