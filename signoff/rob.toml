# Killdeer-ROB base revision, flat block rob
include = "signoff/rob.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/rob.v"
odb = "build/flow/final/rob.odb"
gds = "build/flow/final/rob.gds"

[[mode]]
name = "func"
sdc = ["constraints/rob.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rob.sdc"]

# Own behavioural models: the kit's fakeregfile models have other pin names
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

# Scan ports in func mode: held idle by scan_en, timed at the shift budget's 40% of their clock
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
