# Killdeer-ROB

Killdeer-ROB is the receive reorder and SACK engine for one 400G fabric port of an 800G NIC.
It takes the fabric stream at one header and one 512-bit payload beat per cycle, tracks a
128-PSN receive window for each of 512 flows, places accepted payload into host memory over
the DMA stream, and returns SACK descriptors with the cumulative PSN and up to four ranges to
the transmit scheduler. It is one flat ASAP7 block at 1.06 GHz with 21 fakeregfile macros,
in SystemVerilog, with its own Yosys and OpenROAD flow.

<img src="doc/images/layout.png" width="320" alt="Placed layout of rob: staging macros along the north edge, tracker macros in four columns near the south edge">

The picture is the routed and filled database of run R8 (`runs/runs.rst`), wiring hidden.

## Targets and results

**The design is not signed off.** The base is routed with no router markers and streamed to
GDS (R7, R8). In `signoff`'s timing, layout and structure groups (R9) setup, routing, grid,
macros and placement pass; hold misses by 6 ps on eight endpoints, and the scan-enable net and one
clock pin break slew limits. These stand in `signoff/pending`. A full `signoff run` and the
routed ECO revisions are open (see Status). Each figure names the run or check that produced it.

| Target (specification) | Limit | Measured | From |
|---|---|---|---|
| Core clock, setup at SS with OCV, scan and uncertainty | WNS >= 0 at 943 ps | +0.8 ps in both modes at SS, TT and FF, `signoff` timing on its own extraction | R9 |
| Hold at SS and FF | >= 0 | -6.2 ps at SS and -5.0 ps at FF on 8 of 14,192 endpoints (fabric inputs, staging write data), in `signoff/pending` | R9 |
| Register clock | 530 MHz, clk/2, synchronous | constrained as a generated clock; crossings not yet signed off | constraints/rob.sdc |
| Headers accepted per 1000 cycles | 1000 | 1000 | `make ci` on a clean clone, commit 66d8067 |
| Payload beats per 1000 cycles | 1000 | 1000 | same |
| ACK descriptors per 1000 cycles (ACK_EVERY 1) | 500 (locked), 1000 planned | 1000 | same |
| ACK latency, uncontended | <= 11 cycles | 9 cycles | same |
| Outline | rectangle, height 1.2 x width, 48% starting utilization | 130.68 x 157.68 um core (frozen), 49.8% after placement | R2 |
| Pins | fabric W, DMA E, ACK and completion S, AXI4-Lite N | placed so; `check_floorplan` passes | R2 |
| Layers | M1 to M7 | grid M1, M2, M5, M6, M7; signals routed M2 to M7; `signoff` routing, grid, macros and placement pass | R9 |
| Static IR drop | 3% per rail | not measured | open |
| SLVT share | <= 35% of cells | 4.8% at global route | R6 |
| Cells | about 50,000 (estimate), ceiling 100,000 | 31,227 before buffers, 33,240 placed plus 4,845 taps | R1, R2 |
| ECO size | <= 300 cells each | eco1 75, eco2 16 cells added or moved, on the placed base; equiv and frozen pass there | ECO trial on the R2 database, commit 032428c |
| Coverage | 90% lines and branches | 100% lines, 99.1% branches | `make ci` on a clean clone, commit 66d8067 |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | same |

## Status

Closed:
- Full-size RTL with all 21 macros behind wrappers, `N_EF` of 8 (R1).
- Self-checking testbench of seven runs with a packet-level reference model, passing under
  `signoff`; coverage and mutants pass in CI.
- Protocol models of the message exchange and of the tracker pipeline (`make model`).
- Constraints for func and shift, flow through detailed placement, `signoff --early` passes (R3).
- Own checks: four-state reset simulation (RTL and synthesized netlist), scan shift simulation
  through 16 chains on the placed netlist, floorplan and scan target check.
- Clock tree (R5), global route (R6), detailed route with 0 router markers (R7), fill and GDS
  (R8) of the base.
- eco1 and eco2 as RTL and bench patches with their own configurations; on the placed base
  they add 75 and 16 cells and pass equiv and frozen.

Open:
- Items in `signoff/pending` from R9: hold (-6.2 ps at SS, -5.0 ps at FF, 8 endpoints), the
  unbuffered scan-enable net (slew), one clock pin's slew at TT. The planned fix is a hold and
  buffering ECO stage on the routed database.
- A full `signoff run` of the base: drc, lvs, power, ir, equiv, rtl, gatesim and crossings have
  not run on the routed database.
- The macro clock pins do not lead the registers by 50 ps as planned (R5).
- Static IR drop, power, DRC, LVS and the hand-off views (`make views`) have not run.
- eco1 and eco2 on the routed base, and their sign-off.
- RTL freeze is not declared; the outline is frozen at 130.68 x 157.68 um (R2).

## Using the repository

Tools: the machine's `signoff` command (sign-off), OpenROAD, Yosys with read_slang,
Verilator 5.046, Icarus Verilog 13, KLayout, and the ASAP7 platform under `$FLOW_HOME`
(`/opt/orfs/flow`). `make model` needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | The test command: `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with `check_floorplan`, and `signoff run --early` on the placed database |
| `make sim` | The testbench runs in Verilator, locally |
| `make place`, `make route`, `make gds` | Synthesis, floorplan, grid, placement, clock tree, global and detailed route, fill and GDS; each stage reruns when its inputs' content changes |
| `make signoff` | The views and `signoff run signoff/rob.toml` on the base (hours; outside CI) |
| `make eco1`, `make eco2` | The ECO revisions on the routed base |
| `make four-state`, `make scan-shift`, `make own-figures` | The project's own checks |
| `make model` | The Murphi protocol models (outside CI) |

Documents: `doc/plan.rst` (the plan, with floorplan and clocking), `doc/interface.rst` (ports,
formats, registers, ordering and resets), `doc/integration.rst`, `doc/design_review.rst`,
`doc/verification.rst`, `doc/protocol_model.rst`. Runs and their records are in `runs/`.
