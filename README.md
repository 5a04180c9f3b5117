# Killdeer-ROB

Killdeer-ROB is the receive reorder and SACK engine for one 400G fabric port of an 800G NIC.
It takes the fabric stream at one header and one 512-bit payload beat per cycle, tracks a
128-PSN receive window for each of 512 flows, places accepted payload into host memory over
the DMA stream, and returns SACK descriptors with the cumulative PSN and up to four ranges to
the transmit scheduler. It is one flat ASAP7 block at 1.06 GHz with 21 fakeregfile macros,
in SystemVerilog, with its own Yosys and OpenROAD flow.

<img src="doc/images/layout.png" width="320" alt="Placed layout of rob: staging macros along the north edge, tracker macros in four columns near the south edge">

The picture is the routed and filled base of run R16 (`runs/runs.rst`), wiring hidden. R17 rebuilt the same database byte for byte.

## Targets and results

**The base and both ECO revisions are signed off** (run R17). One `make -j2 signoff` from an
empty `build/` at 4540458 rebuilt the base byte for byte as in R16 and signed it off
(`SIGNOFF PASS rob`, 28 groups, setup +3.2 ps, hold +1.7 ps). The base is routed with no router
markers, closed by a closure ECO (slew, setup and hold repair with a reroute on the routed
database's guides) and threshold swaps with a 3 ps hold margin, and streamed to GDS. In the same
run eco2 stopped on a flow fault (its new register's scan enable hung on the port), which was
fixed. eco2 was then rebuilt alone, and `signoff run --record` gave `SIGNOFF PASS` for
`rob_eco1` (setup +3.6 ps, hold +2.1 ps) and `rob_eco2` (setup +4.0 ps, hold +2.1 ps). Each
figure names the run or check that produced it.

| Target (specification) | Limit | Measured | From |
|---|---|---|---|
| Core clock, setup at SS with OCV and uncertainty | WNS >= 0 at 943 ps | +3.2 ps in both modes at SS, TT and FF on `signoff`'s extraction; eco1 +3.6 ps, eco2 +4.0 ps | R17 |
| Hold at SS and FF | >= 0 | +1.7 ps, both modes, every corner; eco1 +2.1 ps, eco2 +2.1 ps | R17 |
| Register clock | 530 MHz, clk/2, synchronous | generated clock; the reset crossings pass; `clk` to `reg_clk` skew -20.5 ps | R17 |
| Headers accepted per 1000 cycles | 1000 | 1000 | R17 (bench) |
| Payload beats per 1000 cycles | 1000 | 1000 | R17 (bench) |
| ACK descriptors per 1000 cycles (ACK_EVERY 1) | 500 | 1000 | R17 (bench) |
| ACK latency, uncontended | <= 11 cycles | 9 cycles | R17 (bench) |
| Outline | rectangle, height 1.2 x width, 48% starting utilization | die 135 x 162 um (1.200, judged by `make own-figures`), core 130.68 x 157.68 um, 48.1% of the synthesized area (RTL freeze, commit 4b138b4) | R17 |
| Pins | fabric W, DMA E, ACK and completion S, AXI4-Lite N | placed so; `check_floorplan` passes | `make ci` |
| Layers | M1 to M7 | signals M2 to M7, grid M1, M2, M5, M6, M7; routing and grid pass | R17 |
| Static IR drop | 3% per rail | VDD 1.42% (9.93 mV), VSS 1.23% (8.64 mV), fed at the M7 pins; power 211.0 mW at TT on the workload, 187.7 mW of it the macros' Liberty (estimate) | R17 |
| SLVT share | <= 35% of cells | 3.6% of cells; utilization 52.5% | R17 (`make own-figures`) |
| Cells | about 50,000 (estimate), ceiling 100,000 | 31,206 after synthesis, 38,471 placed and routed plus 4,845 taps | R16, same database in R17 |
| ECO size | <= 300 cells each | eco1 added 70, removed 54, moved 1 and resized 3; eco2 added 16 and removed 7; both size goals pass | R17 |
| Coverage | 90% lines and branches | 100% lines, 99.1% branches, in CI | `make ci` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 (100% of each draw) | R17 |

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
  guides, then threshold swaps), fill and GDS. One `make -j2 signoff` from an empty `build/` at
  4540458 (R17, 158 minutes) built the base from synthesis to sign-off.
- Sign-off of the base: `SIGNOFF PASS rob` (R17), 28 groups, among them slack, DRC, LVS, routing,
  electrical, IR drop, power, equivalence, crossings, gate-level runs, coverage and mutants. Four
  more DRC draws (`--seed` 1 to 4, 48 windows each) pass too.
- Both ECO revisions: `SIGNOFF PASS rob_eco1` and `SIGNOFF PASS rob_eco2` (R17, `--record`
  runs). `signoff/pending` is empty.
- Own checks, each with a PASS or FAIL line: four-state reset simulation, scan shift simulation
  through the 16 chains on the final netlist, the figures that `signoff` does not measure (with
  verdicts on the SLVT share and the outline), and a check that the SS, TT and FF views hold
  their corners' order. `make check-negatives` shows each of them failing on a faulty input
  (`runs/r17_own_checks.txt`). On R17's base the scan shift, figures and views checks pass.
- Hand-off views of the base (`make views`): LEF, netlist, SPEF, func and shift SDC, and
  Liberty at SS, TT and FF, each corner written in a session of its own.
- The register clock spread is traced (`scripts/clock_spread.tcl`, R14 on the R12 database):
  57.3 ps from the first to the 99th percentile; the tails are the gated spare-entry and SACK
  queue registers, hung on the macro tree, and tracker leaves eleven stages from the port.

Open:
- R17's single make stopped at eco2's threshold swaps: eco.tcl had hung eco2's new register on
  the `scan_en` port net (hold -66.8 ps in the flow's timing), and the swaps stopped on that
  pin with STA-2204. After the two fixes (f2a4d3a, 14b6d84), eco2 was rebuilt alone with the
  base's closure and eco1 held by `make -o`, since their stage hashes name the earlier scripts.
  No single make has yet built all three revisions at one commit.
- The ECO stage does not repeat exactly: eco1 on the same base and netlist gave setup +2.1 and
  hold +1.5 ps in one clone and +3.6 and +2.1 ps in another, differing from the router's track
  assignment on. The cause is not known. The base's stages repeat byte for byte.
- Both ECO revisions keep only about 2 ps of hold at sign-off.
- The gated registers on the macro tree, up to 35 ps ahead of the register tree's 1st percentile,
  are not moved onto the register tree.
- DRC judges sampled windows: the default draw and four more of 48 of the die's 238 windows each;
  their overlap was not worked out.
- The hand-off views are checked for corner order but not against a top.

## Using the repository

Tools: the machine's `signoff` command (sign-off), OpenROAD, Yosys with read_slang,
Verilator 5.046, Icarus Verilog 13, KLayout, and the ASAP7 platform under `$FLOW_HOME`
(`/opt/orfs/flow`). `make model` needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | The test command: `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with `check_floorplan`, and `signoff run --early` on the placed database |
| `make sim` | The testbench runs in Verilator, locally |
| `make place`, `make route`, `make gds` | Synthesis, floorplan, grid, placement, clock tree, global and detailed route, fill and GDS; each stage reruns when its inputs' content changes |
| `make -j2 signoff` | Every stage from synthesis, GDS, views, both ECO revisions, `signoff run` on the base and both revisions (the base's beside the ECO stages), then the scan shift, figures and views checks (about 2 h 40 min from an empty `build/`; outside CI) |
| `make eco1`, `make eco2` | The ECO revisions on the routed base |
| `make four-state`, `make scan-shift`, `make own-figures`, `make check-views` | The project's own checks |
| `make check-negatives` | Each own check on a faulty copy of its input, expecting it to fail (about 12 minutes) |
| `make model` | The Murphi protocol models (outside CI) |

Documents: `doc/plan.rst` (the plan, with floorplan and clocking), `doc/interface.rst` (ports,
formats, registers, ordering and resets), `doc/integration.rst`, `doc/design_review.rst`,
`doc/verification.rst`, `doc/protocol_model.rst`. Runs and their records are in `runs/`.
