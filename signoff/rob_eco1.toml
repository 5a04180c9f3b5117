# Killdeer-ROB revision eco1: hole-fill ACK on the routed base
include = "signoff/rob_eco1.limits.toml"
design = "designs/rob_eco1.json"
patience = 4

[files]
synth = "build/eco1/synth/rob.v"
odb = "build/eco1/final/rob.odb"
gds = "build/eco1/final/rob.gds"

# Placement is bounded by the goal below instead of kept, because the cone copy removes the gates that it leaves dead
[frozen]
start = "build/flow/final/rob.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]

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
