# rob_eco3: CTRL.HOLEFILL_EN as a metal-only change on rob_eco2's database
# The edit only connects spare cells, so no cell is added, moved, resized or swapped, and the fill
# stays as it is. The changed nets are routed alone up to M5, and every other wire is kept.

ECO_START_eco3 := build/eco2/final/rob.odb
ECO3_TOP_LAYER := M5
# A changed net may lose old wires up to M6, and none gains one above M5. A net that only loses a scan
# input keeps the rest of its wire (flow/trim_wire.py). The hole-fill flag, whose loads the edit moves,
# runs on M6 in eco2's layout of R40, so V5 and M6 change by removal alone.
ECO3_REMOVE_TOP_LAYER := M6
ECO3_SETTINGS = $(OPENROAD_SETTINGS) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(MIN_ROUTING_LAYER) $(ECO3_TOP_LAYER) \
  $(ECO3_REMOVE_TOP_LAYER) $(RCX_RULES) \
  $(CLOSURE_SETUP_MARGIN_PS) $(CLOSURE_HOLD_SWAP_MARGIN_PS)
ECO3_SCRIPTS := flow/eco3.tcl flow/trim_wire.py flow/metal_route.tcl flow/metal_splice.tcl flow/write_netlist.tcl flow/extract.tcl flow/metal_final.tcl

.PHONY: eco3
eco3: build/eco3/final/rob.odb build/eco3/final/rob.gds build/eco3/synth/rob.v designs/rob_eco3.json

build/eco3/final/inputs.sha256: $(ECO_START_eco3) FORCE
	@mkdir -p $(@D) build/eco3/reports
	@scripts/stamp $@ "$(strip $(ECO3_SETTINGS))" $(ECO3_SCRIPTS) $(FLOW_SCRIPTS) $(ECO_START_eco3)

# Edit, scratch route of the changed nets, splice, netlist, then parasitics and timing
# The scratch router passes corner spacing to the held nets' special shapes. The splice checks every
# changed net among regular nets, and each marker comes back to the next round as an obstruction.
build/eco3/final/rob.odb: build/eco3/final/inputs.sha256
	STAGE_INPUT=$(ECO_START_eco3) STAGE_DIR=$(@D) REPORT_DIR=build/eco3/reports METAL_TOP_LAYER=$(ECO3_TOP_LAYER) \
	  ECO3_REMOVE_TOP_LAYER=$(ECO3_REMOVE_TOP_LAYER) \
	  $(OPENROAD_STAGE) flow/eco3.tcl > $(@D)/eco3.log 2>&1 || (tail -20 $(@D)/eco3.log; exit 1)
	python3 flow/trim_wire.py --def $(@D)/edit.def --pins $(@D)/trimmed_pins.txt > $(@D)/trim_wire.log 2>&1 \
	  || (tail -20 $(@D)/trim_wire.log; exit 1)
	rm -f $(@D)/obstructions.txt
	for round in 1 2 3 4 5; do \
	  STAGE_INPUT=$(@D)/edit.def CHANGED_NETS=$(@D)/changed_nets.txt OBSTRUCTIONS=$(@D)/obstructions.txt \
	    STAGE_OUTPUT=$(@D)/routed.def ROUTE_DRC=build/eco3/reports/eco3_route_drc.rpt ROUTE_SUMMARY=build/eco3/reports/eco3_route.txt \
	    METAL_TOP_LAYER=$(ECO3_TOP_LAYER) $(OPENROAD) flow/metal_route.tcl > $(@D)/metal_route_$$round.log 2>&1 \
	    || { tail -20 $(@D)/metal_route_$$round.log; exit 1; }; \
	  STAGE_INPUT=$(@D)/edit.odb STAGE_DIR=$(@D) CHANGED_NETS=$(@D)/changed_nets.txt ROUTED_DEF=$(@D)/routed.def \
	    TRIMMED_NETS=$(@D)/trimmed_nets.txt TRIMMED_DEF=$(@D)/edit.def \
	    STAGE_OUTPUT=$(@D)/rob.odb MARKERS=$(@D)/markers.txt SPLICE_SUMMARY=build/eco3/reports/eco3_splice.txt \
	    $(OPENROAD) flow/metal_splice.tcl > $(@D)/metal_splice_$$round.log 2>&1 \
	    || { tail -20 $(@D)/metal_splice_$$round.log; exit 1; }; \
	  [ -s $(@D)/markers.txt ] || break; \
	  cat $(@D)/markers.txt >> $(@D)/obstructions.txt; \
	done; \
	echo "rounds $$round" >> build/eco3/reports/eco3_splice.txt; \
	[ ! -s $(@D)/markers.txt ] || { echo "markers at changed nets after $$round rounds:"; cat $(@D)/markers.txt; exit 1; }
	STAGE_DIR=$(@D) STAGE_INPUT=$(@D)/rob.odb $(OPENROAD) flow/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 \
	  || (tail -20 $(@D)/write_netlist.log; exit 1)
	STAGE_INPUT=$(@D)/rob.odb SPEF=$(@D)/rob.spef $(OPENROAD) flow/extract.tcl > $(@D)/extract.log 2>&1 \
	  || (tail -20 $(@D)/extract.log; exit 1)
	CORNERS="$(CTS_CORNERS)" STAGE_DIR=$(@D) STAGE_INPUT=$(@D)/rob.odb STAGE_NAME=eco3_final REPORT_DIR=build/eco3/reports \
	  SPARES_TAKEN=build/eco3/reports/eco3_edit.txt $(OPENROAD_STAGE) flow/metal_final.tcl > $(@D)/metal_final.log 2>&1 \
	  || (tail -20 $(@D)/metal_final.log; exit 1)
build/eco3/final/rob.def build/eco3/final/rob.v build/eco3/final/rob.spef: build/eco3/final/rob.odb

# GDS from the DEF and the kit's cell layouts. The fakeregfiles have no layout in the kit.
build/eco3/final/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(abspath $(@D))

build/eco3/final/rob.gds: build/eco3/final/rob.odb build/eco3/final/klayout.lyt
	GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name=rob_top -rd in_def=build/eco3/final/rob.def \
	  -rd in_files="$(ECO_CELL_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
	  -rd tech_file=build/eco3/final/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py > $(@D)/gds.log 2>&1 \
	  || (tail -20 $(@D)/gds.log; exit 1)
