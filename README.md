# Killdeer-ROB

Killdeer-ROB is the receive reorder and SACK engine for one 400G fabric port of an 800G NIC.
It takes the fabric stream at one header and one 512-bit payload beat per cycle, tracks a
128-PSN receive window for each of 512 flows, places accepted payload into host memory over
the DMA stream, and returns SACK descriptors with the cumulative PSN and up to four ranges to
the transmit scheduler. It is one flat ASAP7 block at 1.06 GHz with 21 fakeregfile macros,
in SystemVerilog, with its own Yosys and OpenROAD flow.

<img src="doc/images/layout.png" width="320" alt="Placed layout of rob: staging macros along the north edge, tracker macros in four columns near the south edge">

The picture is the routed and filled base of run R12 (`runs/runs.rst`), wiring hidden.

## Targets and results

**The design is not signed off.** The base is routed with no router markers, closed by threshold
swaps and streamed to GDS (R12). A complete `signoff run` of it (R13) passes setup, DRC, LVS,
routing, IR drop, equivalence and the gate-level runs, and leaves hold on 15 endpoints and the slew
of one scan-enable branch open in `signoff/pending`. The ECO revisions have not been run on this base. Each figure names the
run or check that produced it.

| Target (specification) | Limit | Measured | From |
|---|---|---|---|
| Core clock, setup at SS with OCV and uncertainty | WNS >= 0 at 943 ps | +2.8 ps in both modes at SS, TT and FF on `signoff`'s extraction | R13 |
| Hold at SS and FF | >= 0 | -2.4 ps at FF and -1.4 ps at SS on 15 of 14,192 endpoints (staging macro write data, fabric port flops), in `signoff/pending` | R13 |
| Register clock | 530 MHz, clk/2, synchronous | generated clock; the reset crossings pass | R13 |
| Headers accepted per 1000 cycles | 1000 | 1000 | R13 (bench) |
| Payload beats per 1000 cycles | 1000 | 1000 | R13 (bench) |
| ACK descriptors per 1000 cycles (ACK_EVERY 1) | 500 | 1000 | R13 (bench) |
| ACK latency, uncontended | <= 11 cycles | 9 cycles | R13 (bench) |
| Outline | rectangle, height 1.2 x width, 48% starting utilization | 130.68 x 157.68 um core, 48.1% of the synthesized area, 1.207 (RTL freeze, tag `rtl-freeze`) | R12 |
| Pins | fabric W, DMA E, ACK and completion S, AXI4-Lite N | placed so; `check_floorplan` passes | `make ci` |
| Layers | M1 to M7 | signals M2 to M7, grid M1, M2, M5, M6, M7; routing and grid pass | R13 |
| Static IR drop | 3% per rail | 1.42% (9.9 mV) worst rail, fed at the M7 pins; power 210.9 mW at TT on the workload, 187.7 mW of it the macros' Liberty (estimate) | R13 |
| SLVT share | <= 35% of cells | 3.6% of cells | R12 (`make own-figures`) |
| Cells | about 50,000 (estimate), ceiling 100,000 | 31,227 after synthesis, 38,218 placed and routed plus 4,845 taps | R12 |
| ECO size | <= 300 cells each | not run on this base; eco1 added 70 and moved 1 on the R10 database | R10 trial |
| Coverage | 90% lines and branches | 100% lines, 99.1% branches, in CI | `make ci` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | R13 |

## Status

Closed:
- Full-size RTL with all 21 macros behind wrappers, `N_EF` of 8. RTL freeze is declared at the tag
  `rtl-freeze` with a core of 130.68 x 157.68 um (48.1% of the synthesized area, 1.207 times as
  tall as wide).
- Self-checking testbench of seven runs with a packet-level reference model; coverage and mutants
  pass in CI.
- Protocol models of the message exchange and of the tracker pipeline (`make model`).
- Flow from synthesis to GDS: scan stitched into 16 chains with a buffered scan enable, a clock tree
  with the macro clock pins fed ahead of the registers and the reg_clk root matched, global and
  detailed routing with no overflow and no router markers, a threshold-swap closure stage, fill and
  GDS (R12).
- A complete `signoff run` of the base (R13); bench, equivalence, gate-level runs, crossings,
  power, IR drop, placement, grid and macros pass.
- Own checks: four-state reset simulation, scan shift simulation through the 16 chains on the
  final netlist, and the figures that `signoff` does not measure.
- Hand-off views of the R12 base (`make views`): LEF, netlist, SPEF, func and shift SDC, and
  Liberty at SS, TT and FF, each corner written in a session of its own.

Open:
- The items in `signoff/pending`, each with its figure.
- eco1 and eco2 on the R12 base and their sign-off. The ECO stage now routes every net again,
  which moves the base's timing by up to 20 ps, so an ECO's routing is the next work.
- The register clock spread at SS is 95 ps against 58.5 ps in R5, and is not traced yet.
- The scan-enable branch to the completion skid's spare entry, 332 ps against 320 ps at FF.

## Using the repository

Tools: the machine's `signoff` command (sign-off), OpenROAD, Yosys with read_slang,
Verilator 5.046, Icarus Verilog 13, KLayout, and the ASAP7 platform under `$FLOW_HOME`
(`/opt/orfs/flow`). `make model` needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | The test command: `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with `check_floorplan`, and `signoff run --early` on the placed database |
| `make sim` | The testbench runs in Verilator, locally |
| `make place`, `make route`, `make gds` | Synthesis, floorplan, grid, placement, clock tree, global and detailed route, fill and GDS; each stage reruns when its inputs' content changes |
| `make signoff` | GDS, views, both ECO revisions, `signoff run` on the base and both revisions, then the scan shift and figures scripts (hours; outside CI) |
| `make eco1`, `make eco2` | The ECO revisions on the routed base |
| `make four-state`, `make scan-shift`, `make own-figures` | The project's own checks |
| `make model` | The Murphi protocol models (outside CI) |

Documents: `doc/plan.rst` (the plan, with floorplan and clocking), `doc/interface.rst` (ports,
formats, registers, ordering and resets), `doc/integration.rst`, `doc/design_review.rst`,
`doc/verification.rst`, `doc/protocol_model.rst`. Runs and their records are in `runs/`.
