# Killdeer-ROB

Killdeer-ROB is the receive reorder and SACK engine for one 400G fabric port of an 800G NIC.
It takes the fabric stream at one header and one 512-bit payload beat per cycle, tracks a
128-PSN receive window for each of 512 flows, places accepted payload into host memory over
the DMA stream, and returns SACK descriptors with the cumulative PSN and up to four ranges to
the transmit scheduler. It is one flat ASAP7 block at 1.06 GHz with 21 fakeregfile macros,
in SystemVerilog, with its own Yosys and OpenROAD flow.

<img src="doc/images/layout.png" width="320" alt="Placed layout of rob: staging macros along the north edge, tracker macros in four columns near the south edge">

The picture is the routed and filled base of run R16 (`runs/runs.rst`), wiring hidden.

## Targets and results

**The base is signed off** (`SIGNOFF PASS rob`, run R16): routed with no router markers, closed
by a closure ECO (slew, setup and hold repair with a reroute on the routed database's guides) and
threshold swaps with a 3 ps hold margin, and streamed to GDS; all 28 applicable groups pass, setup
+3.2 ps and hold +1.7 ps. The ECO revisions are not signed off: eco1 (R15, on the R15 base) passes
all but one hold path, and eco2 stopped in its closure. Each figure names the run or check that
produced it.

| Target (specification) | Limit | Measured | From |
|---|---|---|---|
| Core clock, setup at SS with OCV and uncertainty | WNS >= 0 at 943 ps | +3.2 ps in both modes at SS, TT and FF on `signoff`'s extraction | R16 |
| Hold at SS and FF | >= 0 | +1.7 ps, both modes, every corner (R15 had -0.6 ps at SS on one port path) | R16 |
| Register clock | 530 MHz, clk/2, synchronous | generated clock; the reset crossings pass | R16 |
| Headers accepted per 1000 cycles | 1000 | 1000 | R16 (bench) |
| Payload beats per 1000 cycles | 1000 | 1000 | R16 (bench) |
| ACK descriptors per 1000 cycles (ACK_EVERY 1) | 500 | 1000 | R16 (bench) |
| ACK latency, uncontended | <= 11 cycles | 9 cycles | R16 (bench) |
| Outline | rectangle, height 1.2 x width, 48% starting utilization | 130.68 x 157.68 um core, 48.1% of the synthesized area, 1.207 (RTL freeze, tag `rtl-freeze`) | R12 |
| Pins | fabric W, DMA E, ACK and completion S, AXI4-Lite N | placed so; `check_floorplan` passes | `make ci` |
| Layers | M1 to M7 | signals M2 to M7, grid M1, M2, M5, M6, M7; routing and grid pass | R16 |
| Static IR drop | 3% per rail | 1.42% (9.93 mV) worst rail, fed at the M7 pins; power 211.0 mW at TT on the workload, 187.7 mW of it the macros' Liberty (estimate) | R16 |
| SLVT share | <= 35% of cells | 3.6% of cells | R12 (`make own-figures`) |
| Cells | about 50,000 (estimate), ceiling 100,000 | 31,206 after synthesis, 38,471 placed and routed plus 4,845 taps | R16 |
| ECO size | <= 300 cells each | eco1 added 70, removed 54, moved 1 and resized 3; its size goal passes. eco2 did not finish | R15 |
| Coverage | 90% lines and branches | 100% lines, 99.1% branches, in CI | `make ci` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 (100% of each draw) | R16 |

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
  detailed routing with no overflow and no router markers, a closure stage (a closure ECO that
  repairs slew, setup and hold on extracted parasitics and routes again on the routed database's
  guides, then threshold swaps), fill and GDS. In one clean clone, `make signoff` built synthesis
  to detailed routing (R14), and `make -j2 signoff` at a later commit built the rest (R15); the
  stage hashes showed the earlier stages' inputs unchanged, so they did not run again.
- Sign-off of the base: `SIGNOFF PASS rob` (R16), 28 groups, among them slack, DRC, LVS, routing,
  electrical, IR drop, power, equivalence, crossings, gate-level runs, coverage and mutants.
- Own checks: four-state reset simulation, scan shift simulation through the 16 chains on the
  final netlist, and the figures that `signoff` does not measure.
- Hand-off views of the base (`make views`): LEF, netlist, SPEF, func and shift SDC, and
  Liberty at SS, TT and FF, each corner written in a session of its own.
- The register clock spread is traced (`scripts/clock_spread.tcl`, R14 on the R12 database):
  57.3 ps from the first to the 99th percentile; the tails are the gated spare-entry and SACK
  queue registers, hung on the macro tree, and tracker leaves eleven stages from the port.

Open:
- The items in `signoff/pending`, each with its figure: eco1's hold at -1.6 ps at SS from
  `fab_tdata[131]`, the R15 base's path, which the base closes in R16.
- R16 ran in a clone that reused R15's stages up to detailed routing, and its closure stage ran
  a `flow/closure.tcl` one commit newer than its stage hash records; one `make -j2 signoff` from
  an empty `build/` at the current commit has not been run.
- eco1's sign-off (R15): hold -1.6 ps at SS on the base's path, stands in `signoff/pending`; its
  sdc items failed for a configuration gap since fixed, and its `record` row comes from a
  `--record` run. eco2 stopped in its threshold swaps with STA-2204 (fixed in the flow since) and
  has no GDS or sign-off; neither revision has run on the current flow.
- The gated registers on the macro tree, up to 35 ps ahead of the register tree's 1st percentile,
  are not moved onto the register tree.
- DRC ran on signoff's default sample of 48 of the die's 238 windows.
- The hand-off views are not checked against a top.

## Using the repository

Tools: the machine's `signoff` command (sign-off), OpenROAD, Yosys with read_slang,
Verilator 5.046, Icarus Verilog 13, KLayout, and the ASAP7 platform under `$FLOW_HOME`
(`/opt/orfs/flow`). `make model` needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | The test command: `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with `check_floorplan`, and `signoff run --early` on the placed database |
| `make sim` | The testbench runs in Verilator, locally |
| `make place`, `make route`, `make gds` | Synthesis, floorplan, grid, placement, clock tree, global and detailed route, fill and GDS; each stage reruns when its inputs' content changes |
| `make -j2 signoff` | GDS, views, both ECO revisions, `signoff run` on the base and both revisions (the base's beside the ECO stages), then the scan shift and figures scripts (about 2.5 hours from a routed base; outside CI) |
| `make eco1`, `make eco2` | The ECO revisions on the routed base |
| `make four-state`, `make scan-shift`, `make own-figures` | The project's own checks |
| `make model` | The Murphi protocol models (outside CI) |

Documents: `doc/plan.rst` (the plan, with floorplan and clocking), `doc/interface.rst` (ports,
formats, registers, ordering and resets), `doc/integration.rst`, `doc/design_review.rst`,
`doc/verification.rst`, `doc/protocol_model.rst`. Runs and their records are in `runs/`.
