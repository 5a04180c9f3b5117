# Killdeer-ROB revision eco3: CTRL.HOLEFILL_EN as a metal-only change of the routed eco2 database
include = ["signoff/rob_eco3.limits.toml"]
design = "designs/rob_eco3.json"
patience = 4

[files]
synth = "build/eco3/synth/rob.v"
odb = "build/eco3/final/rob.odb"
gds = "build/eco3/final/rob.gds"

# Spare cells of the base are wired into the change where they stand and keep their names, and no
# cell or filler is added, removed or moved, so the base layers and every placement are kept whole.
[frozen]
start = "build/eco2/final/rob.odb"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V6", "M7"]
reason = "the change is made on metal only and keeps V6 and M7 so that it needs fewer new masks, and every net that the edit does not change keeps its wires; V5 and M6 lose the old wire of the hole-fill flag, whose loads the edit moves, and gain nothing"

[[mode]]
name = "func"
sdc = ["constraints/rob.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rob.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis; the RTL ties scan_out low"

[power]
workload = "test=workload"

# The specification's bound on an ECO
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 300

# Reserved descriptor and completion fields, and AXI4-Lite responses that are always OKAY
[[allow]]
what = "constant_output"
names = ["ack_desc[9]", "ack_desc[10]", "ack_desc[11]", "ack_desc[12]", "ack_desc[13]", "ack_desc[14]", "ack_desc[15]",
         "ack_desc[44]", "ack_desc[45]", "ack_desc[46]", "ack_desc[47]",
         "ack_desc[55]", "ack_desc[71]", "ack_desc[87]", "ack_desc[103]",
         "ack_desc[112]", "ack_desc[113]", "ack_desc[114]", "ack_desc[115]", "ack_desc[116]", "ack_desc[117]",
         "ack_desc[118]", "ack_desc[119]", "ack_desc[120]", "ack_desc[121]", "ack_desc[122]", "ack_desc[123]",
         "ack_desc[124]", "ack_desc[125]", "ack_desc[126]", "ack_desc[127]",
         "cpl_data[9]", "cpl_data[10]", "cpl_data[11]", "cpl_data[12]", "cpl_data[13]", "cpl_data[14]", "cpl_data[15]",
         "cpl_data[57]", "cpl_data[58]", "cpl_data[59]", "cpl_data[60]", "cpl_data[61]", "cpl_data[62]", "cpl_data[63]",
         "axil_bresp", "axil_rresp"]
reason = "the interface defines these descriptor and completion bits as zero, the completion status as 8'h01 with its upper bits zero, and every AXI4-Lite response as OKAY"

# No register has a field in byte 3
[[allow]]
what = "unread_input"
names = ["axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]",
         "axil_wdata[30]", "axil_wdata[31]", "axil_wstrb[3]"]
reason = "the register map has no field above bit 23, so write data byte 3 and its strobe are not used"

# Resets: each sampled on its own clock by a two-flop synchronizer, beside an asynchronously cleared pair that gates the outputs
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.first_stage", "u_rst_sync.gate_first_stage", "u_rst_sync.gate_last_stage"]
modes = ["func"]
reason = "rst_n may change at any time. u_rst_sync samples it on clk through first_stage and sync_reset_n, which reset every core register on a clk edge, and clears gate_first_stage and gate_last_stage at once, which gate fab_tready only"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_rst_sync.first_stage", "u_reg_rst_sync.gate_first_stage", "u_reg_rst_sync.gate_last_stage"]
modes = ["func"]
reason = "reg_rst_n may change at any time. u_reg_rst_sync samples it on reg_clk, which is generated from clk, through first_stage and sync_reset_n, which reset every register-domain register on a reg_clk edge, and clears gate_first_stage and gate_last_stage at once, which gate the AXI4-Lite readies, axil_bvalid and axil_rvalid only"

# Scan ports in func mode: held idle by scan_en, timed at the shift budget's 40% of their clock
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
