# Killdeer-ROB

Killdeer-ROB is the receive reorder and SACK engine for one 400G fabric port of an 800G NIC.
It takes the fabric stream at one header and one 512-bit payload beat per cycle, tracks a
128-PSN receive window for each of 512 flows, places accepted payload into host memory over
the DMA stream, and returns SACK descriptors with the cumulative PSN and up to four ranges to
the transmit scheduler. It is one flat ASAP7 block at 1.06 GHz with 21 fakeregfile macros,
in SystemVerilog, with its own Yosys and OpenROAD flow. It is handed off in revisions: the base
`rob`, `rob_eco1` (hole-fill ACK), `rob_eco2` (hole-fill ACK and the `STATUS.OVERRUN` flag),
each an ECO on the routed database before it, and, from release 1.2, `rob_eco3`
(`CTRL.HOLEFILL_EN`), a metal-only change of `rob_eco2` made on the base's spare cells. A second
speed grade, `rob_fast`, runs `rob_eco3`'s function at 1.2 GHz in the same footprint. The current
release of all five levels is 1.4 (commit fcb79f9, run R43).

<img src="doc/images/rob_r40.png" width="320" alt="Routed base of rob, wiring hidden: staging macros along the north edge, tracker macros in four columns near the south edge">

The picture is the routed and filled base that release 1.4 delivers, wiring hidden. R40 drew it,
and the clean rebuilds R42 and R43 wrote the same final database and the same picture.

## Release 1.4

Release 1.4 is commit fcb79f9, tagged `v1.4` where tags are kept. Its figures are those under
Targets and results. Run R43 (`runs/r43_release_1_4_make.rst`) built, signed off and handed off
all five levels at fcb79f9 with one `make -j3 signoff SIGNOFF_FLAGS="--release -j 4"` from an
empty `build/`, in a fresh clone beside the locked limits, in 4 h 22 min. Every database it
wrote is the same file by `cmp` as those of R42 (`runs/r42_release_1_4.rst`), which had made the
layouts with two clean makes and signed each level off on its own, and as the working build's of
R40 and R41:

| Level | `signoff run --release` (R43) | `frozen` | Own checks | `make handoff` |
|---|---|---|---|---|
| `rob` | `SIGNOFF PASS`, 29 checks | n/a | pass | `HANDOFF PASS`, 33 files |
| `rob_eco1` | `SIGNOFF PASS`, 30 checks | pass | pass | `HANDOFF PASS`, 33 files |
| `rob_eco2` | `SIGNOFF PASS`, 30 checks | pass | pass | `HANDOFF PASS`, 33 files |
| `rob_eco3` | `SIGNOFF PASS`, 30 checks | pass (V6 and M7 held) | pass | `HANDOFF PASS`, 33 files |
| `rob_fast` | `SIGNOFF PASS`, 29 checks | n/a | pass | `HANDOFF PASS`, 33 files |

`lock` and `record` passed on every level, `record` against the figures that R40 and R41 wrote
into `runs/signoff.csv` with `--record`. The own checks are four-state, scan shift through 16
chains, own figures, views, views at a top, the power grid of each ECO, and `rob_fast`'s
footprint and skid checks. The hand-off folders were built at fcb79f9 with a clean checkout.
Every sign-off figure of R43 equals R42's.

Changes from release 1.3 (commit fb079fb, run R39, tag `v1.3`), built in R40 and R41:

- Each reset is synchronized on its own clock and takes effect on a clock edge, and a flow-init
  command whose `INIT_BUSY` reads 1 at a core reset runs after the sweep. The behaviour is
  given in the Killdeer-ROB interface, under Resets. The change is in the RTL of every level,
  and the bench's `resets` run has four new cases.
- Every level was laid out again. The ECO scripts in the tree make release 1.4's layouts. Those
  that made release 1.3's, eco3's script among them, run at fb079fb.
- `rob_fast` has a clock tree stage of its own on the closed database (`flow/tree_eco.tcl`),
  which holds its port registers within 36 ps of the mean clock arrival.
- `make clock-picture` draws a final database's clock wiring.

## Speed grade rob_fast

`rob_fast` is a mask set of its own with the core clock at 1.2 GHz (833 ps) and `reg_clk` at
600 MHz, for ports whose fabric runs faster. It carries `rob_eco3`'s function and the base's outline,
pins, macros, floorplan, scan and spare plans, modes, uncertainty and port budgets in picoseconds
(Killdeer-ROB block plan, Speed grade rob_fast). It is built from `rtl/` with the three ECO RTL
patches and a timing patch of its own (`grade/fast_rtl.patch`) in `build/fast/src`, with
`rob.sdc`'s periods set to 833 and 1666 ps (`grade/rob_fast_sdc.sed`), by `make fast`. The
released revisions and their sources do not change. Its sign-off figures are in the `rob_fast`
column under Targets and results.

<img src="doc/images/rob_fast_r42.png" width="320" alt="Routed rob_fast, wiring hidden, with the base's macro placement">

The picture is the routed and filled `rob_fast` that release 1.4 delivers (R42, the same file in
R43), wiring hidden.

The timing patch, each change answering a placement or sign-off report (R32 to R37):

- The window loop's forwarding select is held in 20 registers, each a module of its own and
  driving at most eight selects (SG-1).
- The window test is made by equal compares on both expected PSN candidates ahead of the select,
  so that no 24-bit subtract is left in the loop.
- The DMA and completion skids let their two entries take turns at the outputs behind a
  registered pointer, held in one register for each 32 data bits, so that `dma_ready` reaches 24
  registers instead of 650 (SG-2, R37). The outputs carry the same values in the same cycles as
  the base's, and each passes a 2:1 select after its registers.
- The SACK encoder registers the rotated bitmap a cycle before it counts the run starts, and
  `ACK_DEPTH` goes from 12 to 13 (SG-3). The ACK latency is 10 cycles, one more than `rob_eco3`'s.
- Each counter event is registered beside its counter, so a count lands a cycle later.

The tree stage puts the cones of `dma_ready`, `ack_ready` and `cpl_ready` on SLVT before its
repair, global route skips buffer removal in repair (GRT-0228), and the closure ECO runs twice,
the second round with a repeater on a long net of a path that the extracted parasitics still read
under its margin (`CLOSURE_ECO_REPEATER_UM`). Between the two rounds the grade's clock tree is
edited until every port register lies within 36 ps of the mean arrival (`build/fast/tree`).
These settings and stages are not used by the other revisions.

## Release 1.3

Release 1.3 is commit fb079fb, tagged `v1.3` where tags are kept. Run R39
(`runs/r39_release_1_3.rst`) built all five levels at fb079fb with one
`make -j3 signoff SIGNOFF_FLAGS="-j 4"` from an empty `build/`, in a checkout beside the locked
limits, in 5 h 49 min, over the aim of about 4.5 hours, and signed them off. `signoff run
--release`, run beside the make on each level once its layout and views were built, passed on each:

| Level | `make -j3 signoff` (R39) | `signoff run --release` (R39) | Clock | Setup WNS | Hold WNS | Power at TT | Static IR drop |
|---|---|---|---|---|---|---|---|
| `rob` | `SIGNOFF PASS`, 29 checks | `SIGNOFF PASS`, 29 checks | 943 ps | +5.7 ps | +5.9 ps | 211.09 mW | 1.22% |
| `rob_eco1` | `SIGNOFF PASS`, 30 checks | `SIGNOFF PASS`, 30 checks | 943 ps | +4.1 ps | +5.7 ps | 211.37 mW | 1.22% |
| `rob_eco2` | `SIGNOFF PASS`, 30 checks | `SIGNOFF PASS`, 30 checks | 943 ps | +4.4 ps | +5.3 ps | 211.37 mW | 1.22% |
| `rob_eco3` | `SIGNOFF PASS`, 30 checks | `SIGNOFF PASS`, 30 checks | 943 ps | +4.4 ps | +5.3 ps | 211.38 mW | 1.22% |
| `rob_fast` | `SIGNOFF PASS`, 29 checks | `SIGNOFF PASS`, 29 checks | 833 ps | +6.5 ps | +6.0 ps | 241.00 mW | 1.67% |

`lock`, `goals` and `record` passed on all five, and `frozen` on each ECO revision. Every own
check passed on every level (four-state, scan shift through 16 chains, own figures, views, views
against flat timing at a top, the power grid of each ECO, and `rob_fast`'s footprint and skid
checks), and the five hand-off folders were built. The four released revisions' databases, from
each synthesis netlist to each final database, are the same files by `cmp` as those of a rebuild
of c363a8e (R31's commit) on this machine, whose base signed off with `record` passing against
R31's figures (R37). R31's own files were lost with a change of machine and could not be
compared. `rob_fast`'s databases are the same files as R37's working build. Each sign-off run is
held to four cores, and the make's memory peaked at 41.7 GB of the machine's 47 GB. fb079fb
differs from R38's candidate ef1642d only in the order in which `make signoff` starts its jobs
(the ECO stages and `rob_fast` first) and in records: R38's make, at ef1642d, ran past 5 h and
was stopped before it ended.

`rob_fast` against `rob` (R38, on the final databases that R39 repeated):

| Figure | `rob` | `rob_fast` |
|---|---|---|
| Clock (`clk`, `reg_clk`) | 943 ps, 1886 ps | 833 ps, 1666 ps |
| Setup, hold WNS | +5.7 ps, +5.9 ps | +6.5 ps, +6.0 ps |
| Worst class at SS | edge +5.7 ps, `dma_ready` +5.9 ps, loop +7.7 ps | loop +6.5 ps, `dma_out` +17.3 ps, `macro_write` +20.7 ps |
| Power at TT, IR drop | 211.09 mW, 1.22% | 241.00 mW, 1.67% |
| Utilization, function cells, SLVT | 53.4%, 38,968, 4.0% | 55.1%, 41,388, 5.5% |
| Hold buffers, closure swaps | 4,072, 23 | 3,783, 0 |
| `clk` insertion mean, port skew | 459.4 ps, 25.7 ps | 413.7 ps, 37.4 ps |
| Stage time, synthesis to final database | 95 min | 131 min (two closure rounds) |

Changes from release 1.2 (commit c363a8e, run R31, tag `v1.2`), built in R32 to R37
(`runs/runs.rst`):

- The speed grade `rob_fast` (above): its timing patch, constraints, build, flow settings, own
  checks (`make check-pins-rob_fast`, `make check-skids`) and CI steps.
- Flow scripts changed behind settings that are empty for the four released revisions
  (`flow/cts.tcl`, `flow/global_route.tcl`, `flow/closure_eco.tcl`, `flow/views.tcl`,
  `flow/view_arcs.py`, the Makefile and the checks). The views' load list runs to 1474.56 fF, and
  the base's eleven views came out the same files with it.
- `make check-negatives` has 14 cases, the footprint and skid checks among them.

## Release 1.2

Release 1.2 is commit c363a8e, tagged `v1.2` where tags are kept. Run R31 (`runs/r31_release_1_2.rst`) built all four
revisions at c363a8e with one `make -j2 signoff` from an empty `build/`, in a checkout beside the
locked limits, in 3 h 11 min, and signed them off:

| Revision | `make -j2 signoff` (R31) | `signoff run --release` (R31) | Setup WNS (R23) | Hold WNS (R23) | Power at TT | `nets_rerouted` (1.1, R26) |
|---|---|---|---|---|---|---|
| `rob` | `SIGNOFF PASS`, 29 checks | `SIGNOFF PASS`, 29 checks | +5.7 ps (+5.0) | +5.9 ps (+4.5) | 211.09 mW | n/a |
| `rob_eco1` | `SIGNOFF PASS`, 30 checks | `SIGNOFF PASS`, 30 checks | +4.1 ps (+3.9) | +5.7 ps (+4.6) | 211.37 mW | 197 (20,289); 166 nets touched by the edit, 8 delay cells |
| `rob_eco2` | `SIGNOFF PASS`, 30 checks | `SIGNOFF PASS`, 30 checks | +4.4 ps (+5.7) | +5.3 ps (+4.1) | 211.37 mW | 90 (20,322); 72 nets touched by the edit, 1 delay cell |
| `rob_eco3` | `SIGNOFF PASS`, 30 checks | `SIGNOFF PASS`, 30 checks | +4.4 ps | +5.3 ps | 211.38 mW | 29 (28 nets routed, 1 trimmed; no cell added, moved, removed or resized) |

`lock`, `goals` and `record` passed on all four revisions; `record` compared with the figures that
`--record` wrote into `runs/signoff.csv` in the working build (R28 to R30), and every database of
R31 repeated that build's byte for byte. Every own check passed on every revision in the same make
(four-state, scan shift through 16 chains, own figures, views, views against flat timing at a top,
and the power grid of each ECO), and the four hand-off folders were built. `rob_eco3` takes 13 spare
cells, keeps every cell, its place and the fill, and changes wires on M1 to M5 and vias V1 to V4
only; V5, M6, V6 and M7 are held. What release 1.2 leaves open is listed under Open below,
the DMA skid's spare-entry clock gate among it.

Changes from release 1.1 (commit e562817, run R23, tag `v1.1`), built in R25 to R30
(`runs/runs.rst`):

- Spare cells: 60 clusters of 20 LVT gates, a scan flop and a tie cell, 1,320 cells and 150.5 um2
  (0.73% of the core), placed before the scan chains are stitched, denser at the tracker's update
  stage, the register block and the status counters (Killdeer-ROB block plan, Spare cells). Five
  spare flops are on `reg_clk`: the register block's four and one at the update stage. The base
  with spares against release 1.1: 38,968 function cells and 1,320 spare cells against 38,471
  cells, utilization 53.4% against 52.5%, SLVT share 4.0% against 3.6%, static IR drop 1.22%
  against 1.42%, power 211.09 against 210.95 mW (R31 against R23). `make spare-picture` draws the
  base with its spares marked (`doc/images/spares.png`, R28, whose base R31 repeated).
- ECOs keep their wires: only the nets whose pins changed, or that touch a new, moved or resized
  cell, are routed again, with the clock nets' non-default rules off during the route. eco1's
  `nets_rerouted` fell from 20,289 (release 1.1, rebuilt in R26) to 197, eco2's from 20,322 to 90.
- Each ECO revision repairs hold after its route, with delay cells where the threshold swaps
  fall short (R29).
- The closure ECO reads sign-off's parasitics from an extraction session of its own, with
  `scan_en` low, on a database that was never extracted. The flow's stages widen each port window
  by the distance between their reference register and sign-off's (R28).
- `rob_eco3`, `CTRL.HOLEFILL_EN` on metal alone: RTL and testbench patches, reference model, bench
  cases, coverage and mutants in CI; the netlist edit on spares, the route of the changed nets
  alone with every other net held, the splice, and the trim of a net that only loses a scan input
  (`make eco3`).
- Two of the SACK queue's clock gates move onto the register tree at the tree stage.

## Release 1.1

Release 1.1 is commit e562817, tagged `v1.1` where tags are kept. Run R23
(`runs/r23_release.rst`) built all three revisions at e562817 with one `make -j2 signoff` from an
empty `build/`, in a checkout beside the locked limits, in 2 h 57 min, and signed them off:

| Revision | `make -j2 signoff` (R23) | `signoff run --release` (R23) | Setup WNS | Hold WNS | Power at TT |
|---|---|---|---|---|---|
| `rob` | `SIGNOFF PASS`, 29 checks | `SIGNOFF PASS`, 29 checks | +5.0 ps | +4.5 ps | 210.95 mW |
| `rob_eco1` | `SIGNOFF PASS`, 30 checks | `SIGNOFF PASS`, 30 checks | +3.9 ps | +4.6 ps | 211.23 mW |
| `rob_eco2` | `SIGNOFF PASS`, 30 checks | `SIGNOFF PASS`, 30 checks | +5.7 ps | +4.1 ps | 211.24 mW |

Every own check passed on every revision in the same make (four-state, scan shift through 16
chains, own figures, views, views against flat timing at a top, and the power grid of each ECO),
and the three hand-off folders were built. R23's figures were written into `runs/signoff.csv`
by `signoff run --record`; the release 1.2 figures have taken their place.

Changes from release 1.0 (commit 97b12d7, run R21, tag `v1.0`):
- Hand-off views: a late and an early Liberty view for each corner, with figures from the
  block's own timing of each port. At a top with a register on every port they read within
  0.4 ps of flat timing, where release 1.0's views read output hold up to 154 ps and input setup
  up to 35 ps optimistic. `make check-views-top` is now an own check of `make signoff`.
- Closure: the threshold swaps aim at 4 ps, not 3, because they read up to 0.4 ps more hold
  slack than sign-off, and they move the flops of a path whose logic is all SLVT. eco1's setup
  went from +0.9 to +3.9 ps and its hold from +2.8 to +4.6 ps. The base took 9 more swaps, one
  of them a scan flop, and its closure, fill and GDS differ from release 1.0's for that; its
  stages up to detailed routing are byte for byte those of R21.
- The window counting script for sign-off's DRC samples is gone (see Open).

RTL freeze is commit 4b138b4. `design.json` has not changed since, and `rtl/` changed once, for
the reset change of release 1.4 (f26a63b). The ECO revisions' RTL changes are patches under
`eco/`. The tags `rtl-freeze`, `v1.0`, `v1.1`, `v1.2`, `v1.3` and `v1.4` mark the six commits
where tags are kept.

## Targets and results

The table gives the figures of release 1.4 as it is delivered. They are from R42's
`signoff run --release` and own checks at fcb79f9, whose databases are those of R40 and R41 byte
for byte, unless the last column says otherwise. The release make R43 wrote the same databases
and the same sign-off figures. `rob_fast` is held to the base's limits with
the clocks at 833 and 1666 ps and the macro powers scaled to 3.96 and 2.83 mW.

| Target (specification) | Limit | Measured, `rob` to `rob_eco3` | `rob_fast` | From |
|---|---|---|---|---|
| Core clock, setup at SS with OCV and uncertainty | WNS >= 0 at 943 ps (833 ps for `rob_fast`) | base +5.9 ps, eco1 +5.3 ps, eco2 +4.9 ps, eco3 +5.2 ps, both modes at SS, TT and FF on `signoff`'s extraction | +7.1 ps at 833 ps, both modes at SS, TT and FF | R42 |
| Hold at SS and FF | >= 0 | base +6.0 ps, eco1 +6.0 ps, eco2 +5.7 ps, eco3 +5.9 ps, both modes, every corner | +6.0 ps, both modes, every corner | R42 |
| Port skew at the port registers of `clk` | 5% of the period (47.15 ps, 41.65 ps for `rob_fast`) | base 26.5 ps, eco1 26.3 ps, eco2 24.8 ps, eco3 25.1 ps, at SS | 34.6 ps at SS | R42 |
| Register clock | clk/2, synchronous (530 MHz, 600 MHz for `rob_fast`) | generated clock; the reset crossings pass; `clk` to `reg_clk` skew -4.9 ps | generated clock; `clk` to `reg_clk` skew -13.5 ps | R42 (`make own-figures`) |
| Headers accepted per 1000 cycles | 1000 | 1000 | 1000 | R42 (bench) |
| Payload beats per 1000 cycles | 1000 | 1000 | 1000 | R42 (bench) |
| ACK descriptors per 1000 cycles (ACK_EVERY 1) | 500 | 1000 | 1000 | R42 (bench) |
| ACK latency, uncontended | <= 11 cycles | 9 cycles | 10 cycles | R42 (bench) |
| Outline | rectangle, height 1.2 x width, 48% starting utilization | die 135 x 162 um (21,870 um2, the locked goal; aspect 1.200), core 130.68 x 157.68 um, 48.1% utilization at the floorplan | the base's outline; 49.7% at the floorplan | R42 (floorplan logs) |
| Pins | fabric W, DMA E, ACK and completion S, AXI4-Lite N | placed so; `check_floorplan` passes; frozen in the three ECOs | `rob`'s pins: `make check-pins-rob_fast` passes (1,563 pins); `check_floorplan` passes | R42; `check_floorplan` in `make ci` (36e9521) |
| Layers | M1 to M7 | signals M2 to M7, grid M1, M2, M5, M6, M7; routing and grid pass; eco3 changes M1 to M6 and V1 to V5 of eco2 and holds V6 and M7 | routing and grid pass | R42, R43 (eco3's layers) |
| Static IR drop | 3% per rail | 1.45% (10.18 mV) on the base, at most 1.46% (10.25 mV) on the ECOs, fed at the M7 pins; power 211.16 mW at TT on the workload (211.44 mW at most on the ECOs), 187.7 mW of it the macros' (estimate) | 1.81% (12.70 mV) on the worse rail, with the macros at 3.96 and 2.83 mW; power 240.95 mW at TT, 212.1 mW of it the macros' (estimate) | R42 |
| SLVT share | <= 35% of cells | 5.1% (base), 5.2% (ECOs); utilization 53.5% | 4.9%; utilization 55.4% | R42 (`make own-figures`) |
| Cells | about 50,000 (estimate), ceiling 100,000 | 31,299 after synthesis; 39,084 function cells and 1,276 spare cells placed and routed, plus 4,845 taps | 33,971 after synthesis; 41,957 function cells and 1,276 spare cells routed, plus 4,845 taps | R42 (`make cell-mix`) |
| ECO size | <= 300 cells each | eco1 92 (90 added, 2 moved; 68 removed), eco2 13 (13 added; 6 removed), eco3 0 (14 spares wired in, 29 nets changed) | n/a | R42 |
| Coverage | 90% lines and branches | 100% lines, 99.1% branches (base 578 of 578 lines, 220 of 222 branches) | 100% lines (633 of 633), 99.2% branches (244 of 246) | R42, `make ci` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 (100% each) | 30 of 30, 20 of 20 | R42, `make ci` |

## Status

Closed:
- Full-size RTL with all 21 macros behind wrappers, `N_EF` of 8, frozen at 4b138b4 with a core
  of 130.68 x 157.68 um (48.1% of the synthesized area). Its one change since is the reset change
  of release 1.4.
- Self-checking testbench of seven runs with a packet-level reference model; coverage and mutants
  pass in CI. Protocol models of the message exchange and of the tracker pipeline (`make model`).
- Resets that take effect on a clock edge, and a flow-init command kept across a core reset, in
  every level (Killdeer-ROB interface, Resets). Each of the bench's four new `resets` cases was
  seen to fail on the RTL before the change.
- Flow from synthesis to GDS: scan stitched into 16 chains with a buffered scan enable, a clock
  tree with the macro clock pins fed ahead of the registers and the reg_clk root matched, global
  and detailed routing with no overflow and no router markers, a closure stage (a closure ECO
  that repairs slew, setup and hold on extracted parasitics and routes again on the routed
  database's guides, then threshold swaps timed as sign-off times them), fill and GDS.
- The ECO revisions made on the routed database, with macros, pins, clock tree and power grid
  held: sign-off's `[frozen]` check keeps ports, pins, pin order, outline, clock tree and
  placement (every macro; the ECO stage lists the standard cells that it removes or moves), and
  `make check-power-grid` compares every VDD and VSS special wire and via with the start.
- Every ECO keeps the wires of the nets that it doesn't change (R26, R27). Only nets whose pins
  changed or that touch a new, moved or resized cell lose their wires, the clock nets' rules are
  off during the route, and a pin that kept wires box in gets its net rerouted too.
- Every ECO revision repairs hold after its route (R29). The threshold swaps run first, then
  delay cells go where hold is still under the swaps' 4 ps margin, their nets are routed alone
  with the fill taken out and put back, and the swaps run again.
- `rob_eco3` signs off as a metal-only change of `rob_eco2`: spare cells wired in, no cell added,
  moved, removed or resized, `nets_rerouted` equal to the nets that the edit changed, `rtl` and
  `equiv` passing, and the layers above the edit held. A net that only loses a scan input keeps
  the rest of its wire.
- Spare cells in the base, counted apart from the function's cells (R25, R27, R28).
- Every level signs off with at least 3 ps of setup and hold (R42). The threshold swaps aim at
  4 ps, from their measured offset to sign-off (0.3 ps setup, 0.4 ps hold), as derived in the
  plan, and take flops when a path's logic is all SLVT.
- The closure ECO times the routed database as sign-off does: its own extraction session, the
  SPEF read for each corner, `scan_en` low. On release 1.1's rebuilt base its reading and
  sign-off's agreed within 0.3 ps on the worst setup and hold paths (R26).
- The flow's port budgets read as sign-off's: a flow session loads both corners and takes
  the reference register nearest the mean at both, sign-off takes the one nearest at each
  corner alone, and the stages widen every port window by the difference (R28).
- Own checks on every level in `make signoff`, each with a PASS or FAIL line: four-state reset
  simulation on RTL and final netlist, scan shift through the 16 chains, the figures that
  `signoff` does not measure, the views check, the views against flat timing at a top, the
  power grid of each ECO, and `rob_fast`'s footprint and skid checks. `make check-negatives`
  shows each failing on a faulty input (14 cases, all failing as they must, in 12 min at
  d153caa on R40's base).
- Hand-off: `make handoff` (run by `make signoff`) builds `build/handoff/NAME/` for each level
  with the final database, GDS, LEF, netlist, SPEF, late and early Liberty at SS, TT and FF, SDC,
  timing, IR and power reports and a SHA-256 manifest. At a top with a register on every port the
  views read within 0.4 ps of flat timing on every port, at every corner of every revision (R23),
  and within the check's 5 ps on all five levels in R42. `doc/integration.rst` says how to
  choose and integrate a level and how to read the views.
- DR-2 is closed: sign-off's gate-level runs start the macro models from random contents.
- The flow repeats byte for byte. R21 and R20, in two checkouts at different paths, gave the
  same databases for every stage of all three revisions then built, R31 repeated the working
  build of R28 to R30 from the synthesis netlist to each revision's final database, and R42
  and R43 repeated the working build of R40 and R41 for all five levels in the same way. One
  `make signoff` at one commit, from an empty `build/`, rebuilds every level, signs it off and
  builds the hand-off, for release 1.4 in 4 h 22 min (R43; R21, R23, R31 and R39 for releases
  1.0 to 1.3).
- `rob_fast`: the timing patch, with the locked testbench passing on it unchanged at 833 ps,
  coverage and mutants; placement within the plan's gate (+0.3 ps, R32); the worst path of each
  class by threshold (`make fast-classes`); the clock tree stage on the closed database; the
  review rows SG-1 to SG-3 and the skid rework's SR-1 to SR-5 (R37, `doc/design_review.rst`).
  The grade's DMA skid has no gated entry.
- The footprint check (`make check-pins-rob_fast`, `scripts/check_pins`) compares `rob_fast`'s
  hand-off LEF with `rob`'s pin for pin, and fails on a moved pin in `make check-negatives`.
- `make check-skids` compares `rob_fast`'s skid with the base's in Icarus, at 641 and 50 bits,
  three seeds of 20,000 cycles each under random traffic, back-pressure and resets: every output
  equal and known in every cycle. It runs in CI and among the grade's own checks, and fails on a
  skid whose pointer also moves on a stalled transfer, a case of `make check-negatives`.
- CI covers every level: `design`, `bench`, coverage and mutants on each level's sources,
  `lock` on `rob` and `rob_fast`, the floorplan and placement of `rob` and `rob_fast` held to the floorplan and scan
  targets, and `signoff run --early` on each placed database. It passed 8 of 8 at 36e9521 in
  22 min 44 s, in a clean clone with an empty HOME.
- Release 1.4 (fcb79f9): one clean `make signoff` with `--release` built and signed off all five
  levels, with every own check passing and the five hand-off folders built, within the aim of
  about 4.5 hours (R43).

Open:
- In release 1.4's layout `rob_eco3` changes M6 and V5 of `rob_eco2` as well, since it removes
  the hole-fill flag's old M6 wire, so only V6 and M7 are held, where release 1.3 held V5 and
  M6 as well.
- Release 1.3's four revisions were compared by `cmp` with a rebuild of R31's commit on this
  machine, not with R31's own files, which a change of machine lost (R38, R39).
- The DMA skid's spare-entry clock gate of `rob` to `rob_eco3` still clocks its registers up to
  40 ps ahead of the register tree's first percentile (R25). The tree stage reads it level with
  the free registers, so it is not moved there. The SACK queue's gates that were early are moved.
  `rob_fast` has no such gate.
- Sign-off's `nets_rerouted` counts clock nets whose geometry did not change, because the router
  writes them back without their TAPER keywords while their rules are off (R26).
- The views are pessimistic on some ports: setup up to 58 ps at SS on AXI4-Lite inputs (a 50 ps
  input edge is assumed) and hold up to 12 ps on inputs with long port wires. They were tried
  only at `check_views_top`'s top.
- DRC is judged on the command's sampled windows: each sign-off run checks 48 of the die's 238
  windows, as its report says. On release 1.4's layouts 10 further seeded draws on `rob` and 9 on
  `rob_fast` passed, which cover about 73% and 74% of the die outside the macros (R43). The rest of the die, and
  the ECO revisions beyond their sign-off runs' windows, have had no DRC run. Earlier layouts had
  55 passing draws (R22, release 1.0), 39 (R30, release 1.2) and 9 (R38, `rob_fast`).

## Using the repository

Tools: the machine's `signoff` command (sign-off), OpenROAD, Yosys with read_slang,
Verilator 5.046, Icarus Verilog 13, KLayout, and the ASAP7 platform under `$FLOW_HOME`
(`/opt/orfs/flow`). `make model` needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | The test command: `signoff run --only lock,design,bench,coverage,mutants` on the base and on `rob_fast`'s patched sources and `--only design,bench,coverage,mutants` on each ECO revision's, the flow of `rob` and of `rob_fast` through global placement with `check_floorplan`, and `signoff run --early` on each placed database. It leaves out everything after placement, which `make signoff` runs |
| `make sim` | The testbench runs in Verilator, locally |
| `make place`, `make route`, `make gds` | Synthesis, floorplan, grid, placement, clock tree, global and detailed route, fill and GDS; each stage reruns when its inputs' content changes |
| `make eco1`, `make eco2` | The ECO revisions on the routed base |
| `make eco3` | The metal-only revision on `rob_eco2`'s database: the netlist edit on spare cells, the changed nets routed alone, their wires spliced in |
| `make fast` | The speed grade `rob_fast` from its patched sources to GDS, in `build/fast`; `make fast-stage-STAGE` runs one base stage on it, `make fast-classes` reports the worst path of each class |
| `make check-pins-rob_fast` | `rob_fast`'s hand-off LEF against `rob`'s, pin for pin |
| `make check-skids` | `rob_fast`'s DMA and completion skid against the base's, cycle by cycle in Icarus |
| `make -j3 signoff SIGNOFF_FLAGS="-j 4"` | Every stage from synthesis, GDS, views, the three ECO revisions and `rob_fast`, `signoff run` on all five, the own checks of each as it is built, the hand-off folders and the spare picture (4 h 22 min from an empty `build/` in R43, with `--release`; outside CI). `-j 4` holds each sign-off run to four cores. The machine's memory peaked at 44.8 GB of 47 GB in R43. `--release` in `SIGNOFF_FLAGS` applies the release bars, `--record` renews `runs/signoff.csv` |
| `make cell-mix` | A final database's cells by kind (logic, hold, repair, clock tree, spare) and threshold |
| `make clock-picture` | A final database's clock wiring with every other net hidden, `build/fast/reports/final_clock.png` by default |
| `make spare-picture` | The final base drawn with its spare gates and flops marked, `build/flow/reports/final_spares.png` |
| `make handoff` | The hand-off folders from built revisions and their sign-off runs |
| `make own-checks`, `make own-checks-NAME` | Four-state, scan shift, figures, views and views-at-a-top checks of every revision or of one |
| `make check-views-top` | The late and early Liberty views of each revision against flat timing of its netlist and SPEF, at a top with a register on every port; one of the own checks of `make signoff` |
| `make check-power-grid` | The power grid of each ECO revision against its start |
| `make check-negatives` | Each own check on a faulty copy of its input, expecting it to fail (about 16 minutes) |
| `make model` | The Murphi protocol models (outside CI) |

Documents: `doc/plan.rst` (the plan, with floorplan, clocking and closure margins),
`doc/interface.rst` (ports, formats, registers, ordering and resets), `doc/integration.rst`
(hand-off and chip integration), `doc/design_review.rst`, `doc/verification.rst`,
`doc/protocol_model.rst`. Runs and their records are in `runs/`.
