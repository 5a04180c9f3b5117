# Flow settings by stage

# Kit
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                     $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export MACRO_LIBS := $(LIB_DIR)/fakeregfile_128x64.lib \
                     $(LIB_DIR)/fakeregfile_64x64.lib

# Liberty of one corner and one flavour (R, L or SL)
corner_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(2)VT_$(1)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_INVBUF_$(2)VT_$(1)_nldm_220122.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_OA_$(2)VT_$(1)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(2)VT_$(1)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SEQ_$(2)VT_$(1)_nldm_220123.lib
export SS_LIBS := $(call corner_libs,SS,R) $(call corner_libs,SS,L) $(call corner_libs,SS,SL)
export TT_LIBS := $(call corner_libs,TT,R) $(call corner_libs,TT,L) $(call corner_libs,TT,SL)
export FF_LIBS := $(call corner_libs,FF,R) $(call corner_libs,FF,L) $(call corner_libs,FF,SL)

# Synthesis
export SYNTH_LIBS := $(call corner_libs,SS,R) $(call corner_libs,SS,L)
export DFF_LIB := $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
export DFF_DONT_USE := DFFHQx4* DFFL* SDF* DHL* DLL* ICG*
export ABC_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* ICG* DHL* DLL*
export ABC_DELAY_PS := 700
export ABC_LOAD_FF := 3.9
export DRIVER_CELL := BUFx4_ASAP7_75t_R
export TIEHI_CELL := TIEHIx1_ASAP7_75t_R H
export TIELO_CELL := TIELOx1_ASAP7_75t_R L

# Floorplan
export CORE_UTILIZATION := 48
export CORE_ASPECT := 1.2
export CORE_MARGIN := 2.16
# Frozen core in um (width height); empty sizes it from the netlist
# Frozen at RTL freeze from the first placed netlist (48.1%). The later RTL edits moved the computed
# outline to 131.76 x 158.76 um, where pdngen can't close the M2 rails under the staging row (PDN-0179).
export CORE_SIZE := 130.680 157.680
export SITE := asap7sc7p5t
export TAP_CELL := TAPCELL_ASAP7_75t_R
export MACRO_HALO := 1.0
export STAGING_CHANNEL := 4.0
export TRACKER_WEST := 20.0
export TRACKER_SPINE := 12.0
export TRACKER_PAIR_GAP := 8.0
export PIN_LAYER_HORIZONTAL := M4
export PIN_LAYER_VERTICAL := M5
export PIN_DISTANCE := 0.18

# Scan
export SCAN_CHAINS := 16
export PORT_BUFFER_CELL := BUFx2_ASAP7_75t_R

# Spare cells
# A cluster every 15 um over the rows, and four more at half that pitch on the tracker's update stage,
# the register block and the status counters. LVT gates, because a spare can't be swapped once used.
# One of the update stage's flops is on reg_clk, for a register bit that gates the tracker (R27). Only
# its first two points fit outside the macro halos, so its list starts with reg_clk.
export SPARE_PITCH_UM := 15
export SPARE_GATES := INVxp33_ASAP7_75t_L INVx1_ASAP7_75t_L INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L \
  NAND2xp33_ASAP7_75t_L NAND2x1_ASAP7_75t_L NAND2x2_ASAP7_75t_L NOR2xp33_ASAP7_75t_L NOR2x1_ASAP7_75t_L \
  NOR2x2_ASAP7_75t_L NAND3xp33_ASAP7_75t_L NAND3x1_ASAP7_75t_L NOR3xp33_ASAP7_75t_L NOR3x1_ASAP7_75t_L \
  AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L XOR2xp5_ASAP7_75t_L \
  XOR2x1_ASAP7_75t_L
export SPARE_FLOP := SDFHx1_ASAP7_75t_R
export SPARE_TIE_CELL := TIELOx1_ASAP7_75t_R
export SPARE_DENSE := u_trk.upd_* reg_clk,clk u_csr.* reg_clk u_stat.* clk

# Power grid
export POWER_NET := VDD
export GROUND_NET := VSS

# Placement
export PLACE_DENSITY := 0.62
export SLVT_MAX_SHARE := 35
export SETUP_MARGIN_PS := 0
# Extra options of the setup repair at global route
export GLOBAL_ROUTE_REPAIR_OPTIONS :=
export MAX_UTILIZATION := 70
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7
export MIN_CLOCK_LAYER := M4
export ROUTING_ADJUSTMENT := 0.25
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL*

# Clock tree
export CTS_ROOT_BUFFER := BUFx16f_ASAP7_75t_R
export CTS_BUFFERS := BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
export BALANCE_BUFFER := BUFx4_ASAP7_75t_R
export MACRO_TAP_BUFFER := BUFx8_ASAP7_75t_R
export BALANCE_STEP_PS := 20
export MACRO_CLOCK_LEAD_PS := 50
export MACRO_TAP_REACH_UM := 30
export HOLD_MARGIN_PS := 5
# A clock gate whose registers see the edge more than this ahead of the free registers is moved down
export GATE_EARLY_PS := 10
# Clock gates moved onto the register tree whatever the estimate reads, by instance name pattern
export REGISTER_TREE_GATES :=
# Input ports whose cones to the registers go to SLVT ahead of the tree stage's repair
export SLVT_PORT_CONES :=
# Registers clocked later than their leaf, by instance name pattern, through buffers in series
export LATE_CLOCK_REGISTERS :=
export LATE_CLOCK_BUFFER := BUFx4_ASAP7_75t_R
export LATE_CLOCK_STAGES := 1
# Latest arrival allowed after the free mean, and the buffer that takes a group back under it
export LATE_CLOCK_LIMIT_PS := 30
export LATE_CLOCK_FAST_BUFFER := BUFx12f_ASAP7_75t_R
# Slew margin of the tree stage's design repair in percent, empty for the tool's default
export CTS_REPAIR_SLEW_MARGIN :=
# Register clock pin slew at the slow corner; sign-off's limit is 60 ps at the typical one
export CLOCK_SLEW_PS := 70
# Margins of the closure stage on extracted parasitics. The closure ECO's reroute moved the worst hold
# path by 4.7 ps and the worst setup path by 7 ps (R14), so its repair keeps margins above both.
export CLOSURE_HOLD_MARGIN_PS := 6
export CLOSURE_ECO_SETUP_MARGIN_PS := 10
# A net longer than this on a path under the margin takes a buffer at its middle (empty to skip)
export CLOSURE_ECO_REPEATER_UM :=
export CLOSURE_ECO_REPEATER_CELL := BUFx8_ASAP7_75t_SL
# The threshold swaps move no wire. Their timing reads up to 0.3 ps (setup) and 0.4 ps (hold) more
# slack than sign-off's, so margins of 3 ps at sign-off need 4 ps here.
export CLOSURE_SETUP_MARGIN_PS := 4
export CLOSURE_HOLD_SWAP_MARGIN_PS := 4
# Slew and capacitance margin of the closure ECO's repair, in percent of the Liberty limits
export CLOSURE_SLEW_MARGIN := 10
CTS_CORNERS := ss ff

# Routing and fill
export FILL_CELLS := FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL
export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
            $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
            $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# Hand-off views
VIEW_CORNERS := ss tt ff
# Edge at the block's input pins for the late views' setup times. The integration notes' input buffer
# gives 10 to 45 ps at SS on these pins (check-views-top), and a slower edge gives a larger setup time.
export VIEW_INPUT_EDGE_PS := 50

# OpenROAD
export THREADS := 8
export CORNERS := ss
