# Killdeer-ROB: the specification's limits for the speed grade rob_fast (flat), at 1.2 GHz.
# Source: Killdeer-ROB block implementation specification, Targets, with the clocks of the speed grade
# and the macro powers scaled with the clock (943/833). Every other limit is the base revision's.
kind = "block"
kit = "asap7"
cells = 100000                     # ceiling: twice the specification's estimate of about 50,000 instances

[limits]
ir_drop_pct = 3                    # static IR drop within 3% per rail

[routing]
top_layer = "M7"                   # layers M1 to M7
top_supply_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 3.96 # 3.5 mW per 128x64 macro at 943 ps, scaled to 833 ps
macro_mw.fakeregfile_64x64 = 2.83  # 2.5 mW per 64x64 macro at 943 ps, scaled to 833 ps

# Clocks. Functional mode: core clock 1.2 GHz (833 ps), register clock 600 MHz divided from it.
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

# Scan shift mode: both clocks at 100 MHz, as the specification sets the shift rate.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Port budgets, functional mode, by interface.
[[timing.port]]
name = "fab_*"                     # fabric stream, west, MAC adjacent
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "dma_*"                     # placement to host DMA, east, across the die
modes = ["func"]
input_ns = [0.0, 0.52]
output_ns = [0.0, 0.52]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ack_*"                     # ACK descriptor, south
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cpl_*"                     # completion notices, south
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "axil_*"                    # AXI4-Lite, north, on the register clock
modes = ["func"]
input_ns = [0.0, 0.94]
output_ns = [0.0, 0.94]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"                         # clock, reset and scan ports in functional mode
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"                         # every port in scan shift mode: 40% of the shift period each way
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Throughput and latency, from the bench's FIGURE lines.
[[goal]]
figure = "bench_min_hdr_per_kcycle"       # FIGURE hdr_per_kcycle: headers accepted in 1000 cycles of saturated input
min = 1000

[[goal]]
figure = "bench_min_beat_per_kcycle"      # FIGURE beat_per_kcycle: payload beats accepted in 1000 cycles of saturated input
min = 1000

[[goal]]
figure = "bench_min_ack_per_kcycle"       # FIGURE ack_per_kcycle: ACK descriptors in 1000 cycles, every packet acknowledged
min = 500

[[goal]]
figure = "bench_max_ack_latency_cycles"   # FIGURE ack_latency_cycles: worst uncontended header-to-ACK latency
max = 11

# Outline, frozen at RTL freeze: a rectangle 1.2 times as tall as wide from 48% starting utilization,
# die 135 x 162 um (core 130.68 x 157.68 um inside a 2.16 um margin).
[[goal]]
figure = "die_area_um2"
min = 21869
max = 21871
