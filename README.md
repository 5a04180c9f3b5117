# Killdeer-ROB

Killdeer-ROB is the receive reorder and SACK engine for one 400G fabric port of an 800G NIC.
It takes the fabric stream at one header and one 512-bit payload beat per cycle, tracks a
128-PSN receive window for each of 512 flows, places accepted payload into host memory over
the DMA stream, and returns SACK descriptors with the cumulative PSN and up to four ranges to
the transmit scheduler. It is one flat ASAP7 block at 1.06 GHz with 21 fakeregfile macros,
in SystemVerilog, with its own Yosys and OpenROAD flow. It is handed off in three revisions:
the base `rob`, `rob_eco1` (hole-fill ACK) and `rob_eco2` (hole-fill ACK and the
`STATUS.OVERRUN` flag), each an ECO on the routed database before it.

<img src="doc/images/layout.png" width="320" alt="Routed base of rob, wiring hidden: staging macros along the north edge, tracker macros in four columns near the south edge">

The picture is the routed and filled base of the release run R21 (`runs/runs.rst`), wiring
hidden. R20 drew the same file.

## Release 1.0

Release 1.0 is commit 97b12d7, tagged `v1.0` where tags are kept. Its build inputs are those of
ebc0491; the commits after ebc0491 change only `README.md`, `doc/`, `runs/` and checks that
`make signoff` does not run. Run R21 (`runs/r21_release.rst`) built all three revisions at
97b12d7 with one `make -j2 signoff` from an empty `build/`, in a checkout beside the locked
limits, in 3 h 19 min, and signed them off:

| Revision | `make -j2 signoff` (R21) | `signoff run --release` (R21) | Setup WNS | Hold WNS | Power at TT |
|---|---|---|---|---|---|
| `rob` | `SIGNOFF PASS`, 29 checks, lock and record pass | `SIGNOFF PASS`, 29 checks | +3.2 ps | +3.6 ps | 210.95 mW |
| `rob_eco1` | `SIGNOFF PASS`, 30 checks | `SIGNOFF PASS`, 30 checks | +0.9 ps | +2.8 ps | 211.23 mW |
| `rob_eco2` | `SIGNOFF PASS`, 30 checks | `SIGNOFF PASS`, 30 checks | +3.8 ps | +3.5 ps | 211.24 mW |

Every own check passed on every revision in the same make (four-state, scan shift through 16
chains, own figures, views, and the power grid of each ECO), and the three hand-off folders were
built. Every database, netlist and view of R21 is byte for byte that of R20, which built the same
inputs in another checkout over three invocations; the SPEF and GDS files differ only in their
date fields. RTL freeze is commit 4b138b4; `rtl/` and `design.json` have not changed since. The
tags `rtl-freeze` and `v1.0` mark the two commits where tags are kept.

## Targets and results

Every figure is from R21 (commit 97b12d7) unless the last column says otherwise. R20 gave the same figures.

| Target (specification) | Limit | Measured | From |
|---|---|---|---|
| Core clock, setup at SS with OCV and uncertainty | WNS >= 0 at 943 ps | base +3.2 ps, eco1 +0.9 ps, eco2 +3.8 ps, both modes at SS, TT and FF on `signoff`'s extraction | R21 |
| Hold at SS and FF | >= 0 | base +3.6 ps, eco1 +2.8 ps, eco2 +3.5 ps, both modes, every corner | R21 |
| Register clock | 530 MHz, clk/2, synchronous | generated clock; the reset crossings pass; `clk` to `reg_clk` skew -20.5 ps | R21 (`make own-figures`) |
| Headers accepted per 1000 cycles | 1000 | 1000 | R21 (bench) |
| Payload beats per 1000 cycles | 1000 | 1000 | R21 (bench) |
| ACK descriptors per 1000 cycles (ACK_EVERY 1) | 500 | 1000 | R21 (bench) |
| ACK latency, uncontended | <= 11 cycles | 9 cycles | R21 (bench) |
| Outline | rectangle, height 1.2 x width, 48% starting utilization | die 135 x 162 um (21,870 um2, the locked goal; aspect 1.200), core 130.68 x 157.68 um, 48.1% of the synthesized area at RTL freeze | R21 |
| Pins | fabric W, DMA E, ACK and completion S, AXI4-Lite N | placed so; `check_floorplan` passes; frozen in both ECOs | `make ci`, R21 |
| Layers | M1 to M7 | signals M2 to M7, grid M1, M2, M5, M6, M7; routing and grid pass | R21 |
| Static IR drop | 3% per rail | VDD 1.42% (9.93 mV), VSS 1.23% (8.64 mV) on the base, at most 1.42% and 1.24% on the ECOs, fed at the M7 pins; power 211.0 mW at TT on the workload, 187.7 mW of it the macros' Liberty (estimate) | R21 |
| SLVT share | <= 35% of cells | 3.6% (base), 3.7% (ECOs); utilization 52.5% | R21 (`make own-figures`) |
| Cells | about 50,000 (estimate), ceiling 100,000 | 31,206 after synthesis, 38,471 placed and routed plus 4,845 taps | R21 |
| ECO size | <= 300 cells each | eco1 71 (70 added, 1 moved; 54 removed), eco2 16 (16 added; 7 removed) | R21 |
| Coverage | 90% lines and branches | 100% lines, 99.1% branches | R21, `make ci` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | R21 |


## Status

Closed:
- Full-size RTL with all 21 macros behind wrappers, `N_EF` of 8, frozen at 4b138b4 with a core
  of 130.68 x 157.68 um (48.1% of the synthesized area).
- Self-checking testbench of seven runs with a packet-level reference model; coverage and mutants
  pass in CI. Protocol models of the message exchange and of the tracker pipeline (`make model`).
- Flow from synthesis to GDS: scan stitched into 16 chains with a buffered scan enable, a clock
  tree with the macro clock pins fed ahead of the registers and the reg_clk root matched, global
  and detailed routing with no overflow and no router markers, a closure stage (a closure ECO
  that repairs slew, setup and hold on extracted parasitics and routes again on the routed
  database's guides, then threshold swaps timed as sign-off times them), fill and GDS.
- Both ECO revisions made on the routed database, with macros, pins, clock tree and power grid
  held: sign-off's `[frozen]` check keeps ports, pins, pin order, outline, clock tree and
  placement (every macro; the ECO stage lists the standard cells that it removes or moves), and
  `make check-power-grid` compares every VDD and VSS special wire and via with the start.
- One `make -j2 signoff` at one commit, from an empty `build/`, rebuilds all three revisions,
  signs them off and builds the hand-off (R21). The flow repeats: R21 and R20, in two checkouts
  at different paths, gave byte for byte the same databases for every stage of all three
  revisions, eco2 included. The ECO's detailed route runs in a session of its own for this.
- The closure stage's timing reads within 0.3 ps of sign-off's on every endpoint of R17's three
  revisions (R18); its margins are derived from that offset in the plan.
- Own checks on every revision in `make signoff`, each with a PASS or FAIL line: four-state reset
  simulation on RTL and final netlist, scan shift through the 16 chains, the figures that
  `signoff` does not measure, the views check, and the power grid of each ECO.
  `make check-negatives` shows each failing on a faulty input.
- Hand-off: `make handoff` (run by `make signoff`) builds `build/handoff/NAME/` for each revision
  with the final database, GDS, LEF, netlist, SPEF, Liberty at SS, TT and FF, SDC, timing, IR and
  power reports and a SHA-256 manifest. `doc/integration.rst` says how to choose and integrate a
  revision.
- DR-2 is closed: sign-off's gate-level runs start the macro models from random contents.

Open:
- eco1 keeps only 0.9 ps of setup. The cause is traced (R21): the ECO routes every signal wire
  again, the worst path (`dma_ready` to the DMA skid buffer) gained 1.4 fF and lost 2.7 ps, and
  all its logic cells are already SLVT, so the threshold swaps had nothing left to take. A resize
  or a buffer would be needed, and none was tried at the release commit.
- The hand-off Liberty views fail the top-level check (`make check-views-top`, added after the
  release, run on R21's views): output hold reads up to 154 ps optimistic at SS and input setup
  up to 35 ps, because `write_timing_model` keeps one table per output arc and no OCV on the input
  constraints. The views were not corrected; `doc/integration.rst` requires flat timing with the
  netlist and SPEF across the block's ports.
- The closure ECO keeps the flow's earlier timing (SPEF read once, `scan_en` free), because with
  sign-off's reading its repair crashed twice in the global router.
- The gated spare-entry and SACK queue registers on the macro tree, up to 35 ps ahead of the
  register tree's 1st percentile, are not moved onto the register tree.
- DRC is judged on the command's sampled windows: each sign-off run checks 48 of the die's 238
  windows, as its report says. 55 further seeded draws on the release 1.0 layouts all passed (R22).
  The rest of the die has had no DRC run.

## Using the repository

Tools: the machine's `signoff` command (sign-off), OpenROAD, Yosys with read_slang,
Verilator 5.046, Icarus Verilog 13, KLayout, and the ASAP7 platform under `$FLOW_HOME`
(`/opt/orfs/flow`). `make model` needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | The test command: `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with `check_floorplan`, and `signoff run --early` on the placed database |
| `make sim` | The testbench runs in Verilator, locally |
| `make place`, `make route`, `make gds` | Synthesis, floorplan, grid, placement, clock tree, global and detailed route, fill and GDS; each stage reruns when its inputs' content changes |
| `make eco1`, `make eco2` | The ECO revisions on the routed base |
| `make -j2 signoff` | Every stage from synthesis, GDS, views and both ECO revisions, `signoff run` on all three, the own checks of each revision as it is built, and the hand-off folders (3 h 19 min from an empty `build/` in R21; outside CI). `SIGNOFF_FLAGS="--release"` applies the release bars |
| `make handoff` | The hand-off folders from built revisions and their sign-off runs |
| `make own-checks`, `make own-checks-NAME` | Four-state, scan shift, figures and views checks of every revision or of one |
| `make check-views-top` | The Liberty views of each revision against flat timing of its netlist and SPEF, at a top with a register on every port; outside `make signoff`, and failing on the release's views (see Open) |
| `make check-power-grid` | The power grid of each ECO revision against its start |
| `make check-negatives` | Each own check on a faulty copy of its input, expecting it to fail (about 12 minutes) |
| `make model` | The Murphi protocol models (outside CI) |

Documents: `doc/plan.rst` (the plan, with floorplan, clocking and closure margins),
`doc/interface.rst` (ports, formats, registers, ordering and resets), `doc/integration.rst`
(hand-off and chip integration), `doc/design_review.rst`, `doc/verification.rst`,
`doc/protocol_model.rst`. Runs and their records are in `runs/`.
