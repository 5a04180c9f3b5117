# Killdeer-ROB revision eco2: overrun flag on the routed eco1 database
include = "signoff/rob_eco2.limits.toml"
design = "designs/rob_eco2.json"
patience = 4

[files]
synth = "build/eco2/synth/rob.v"
odb = "build/eco2/final/rob.odb"
gds = "build/eco2/final/rob.gds"

# Placement is bounded by the goal below instead of kept, because the cone copy removes the gates that it leaves dead
[frozen]
start = "build/eco1/final/rob.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_stat.overrun_seen*"]
reason = "the overrun flag is a new flop on an existing clk leaf and scan chain"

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
