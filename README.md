# DMAP

DMAP is the uplink soft demapper of a 5G base-station baseband SoC. It turns
equalized MIMO detector output (four resource elements a cycle, QPSK to
256-QAM) into 8-bit max-log LLRs for the LDPC decoder, and corrects its LLR
scale and clip limit for each layer from the decoder's hard decisions on one
sampled code block per slot. It is one flat ASAP7 macro, top module `dmap`,
with four record buffers (`fakeram_256x128`) and four counter banks
(`fakeregfile_64x64`), built at 1.0 GHz from SystemVerilog RTL through
OpenROAD-flow-scripts with the project's own floorplan, power grid, scan and
repair hooks.

Status: release 1.1 is signed off. `make signoff` on a clean checkout of
commit 872ac8c (run "Release 1.1" in `runs/`) gives SIGNOFF PASS: 27 checks
pass, the rest are not applicable (lock, frozen, antenna, rebuilt, levels,
faults, record). The table below gives that run's figures (row release-12j
in `runs/runs.rst`) unless marked; `runs/signoff.csv` is that run's record.
Release 1.0 (commit dfcbbe7, tag `release-1.0`) and release 1.1 (tag
`release-1.1`) stay buildable at their tags.

Releases 1.2 (spare cells in the base layers) and 1.2.1 (a metal-only ECO
on it) are not signed off, and no tag marks them: see "Release 1.2 and
1.2.1" and the open items. Main builds release 1.2's second design
(spare flops behind clock gates, the routing of changed nets checked with
the router's own DRC): `make signoff` gives the base, then `make eco-metal
ECO_NAME=NAME` and `make eco-signoff` a metal-only ECO on it. No clean
run of main's last flow change has been made; the latest figures come
from a trial sign-off of the database of commit 9ea7446's run (run
"Release 1.2 and 1.2.1, second attempt").

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| core_clk 1.0 GHz, cfg_clk 500 MHz, setup | slack >= 0 in func and shift, SS, TT and FF | +2.5 ps at SS (1.0: +16.6); +156.4 TT, +201.6 FF | release-12j |
| hold | slack >= 0 | +3.7 ps at FF, +10.1 TT, +17.4 SS (1.0: +6.1 FF, +21.3 SS) | release-12j |
| port budgets (det 400, hd 500, llr 650, axi 1000 ps) | met at sign-off | met | release-12j |
| registers on port paths against the mean clock arrival | within 5% of the period | 33.8 ps of 50 (core_clk), 3.4 ps of 100 (cfg_clk) | release-12j, `make final-figures` |
| clock-pin slew at TT | <= 60 ps | 55.8 ps, clocks check passes | release-12j, `make clock-report` |
| core_clk register skew | well under 100 ps | 78.6 ps at SS, 62.5 ps at TT | release-12j, `make clock-report` |
| cfg_clk against core_clk, mean register arrival | within 10 ps at SS and TT | +1.0 ps at SS (349.0 against 348.0), +4.1 ps at TT (255.8 against 251.7); 1.0: +28.9 and +20.6 | release-12j, `make clock-report` |
| hold buffers | a few hundred, under 500 | 244 (243 HB4xp67 delay cells, 1 BUFx2): 230 on input ports, 9 functional, 5 scan shift (1.0: 4,994) | release-12j, `make clock-report` |
| slew, capacitance, fanout | Liberty and SDC limits | met at every corner | release-12j |
| static IR drop | <= 2% per rail | VDD 1.19%, VSS 1.22% | release-12j |
| DRC, LVS | no class beyond a stock block's; clean | both pass | release-12j |
| routing, antennas | clean | passes; global route 0 overflow, detailed route 0 violations | release-12j |
| equivalence, RTL comparison, crossings | proved | equiv, rtl and crossings pass | release-12j |
| bench on netlists (gatesim) | every run, random starts | 24 of 24 | release-12j |
| sustained rate (bench) | >= 3800 M RE-layers/s | 3836 | release-12j |
| back-to-back one-PRB groups | no stall cycle | 0 stall cycles | bench `test=short_groups` |
| latency, input register to output register | constant, <= 8 cycles | 7 cycles, asserted on every beat | bench, all runs |
| coverage | >= 90% lines and branches | 99.6% lines, 99.6% branches | release-12j |
| mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 95% (19 of 20) | release-12j |
| synthesized cells | estimate 48,000; bar 96,000 | 91,298 (SCALE_W 12) | release-12j |
| SLVT share | <= 35% of cells | 29.5% of 91,264 placed cells (1.0: 27.9% of 96,443) | release-12j, `make final-figures` |
| outline, fixed at RTL freeze | die <= 34,538 um2 | die 227.61 x 151.74 um (34,537.5 um2); 56.1% after the flow (1.0: 57.1%) | release-12j |
| scan shift through every chain (`make netsim-scan`) | 16 chains pass | 16 of 16 on the final netlist, with the tracer of 14c84ca | release-12j |
| no control output unknown after reset (`make netsim-xcheck`) | 11 outputs known | 11 of 11 on the final netlist | release-12j |
| idle and quarter-load standard-cell power, 20,000 cycles each | <= 15% and <= 40% of full load | idle 14.30%, quarter 32.12% of 31.71 mW (`make power-reports`); margins 0.70 and 7.88 points | release-12j |
| floorplan and scan targets (`scripts/check_floorplan.tcl`) | pass | all items pass | CI |

Macro timing and power rest on typical-only macro views and are
estimates.

## RTL freeze

The RTL is frozen at commit 8edf002. The synthesized netlist at freeze had
11,616.2 um2 of standard cells with scan and 6,554.2 um2 of macros; at 54%
starting utilization that gives a 1.5:1 core of 224.37 x 149.58 um in a die
of 227.61 x 151.74 um (34,537.5 um2), fixed in `flow/outline.mk`. The RTL
changes after the freeze (run "RTL changes after the freeze") bring the
area with scan to 11,955.7 um2, so `make flow-outline-check` now shows a
different outline; the frozen one stays.

## Layout

![final layout](doc/images/final.png)

The final layout of run "Release 1.1" (commit 872ac8c), drawn by
`scripts/layout_picture.py`: record buffers and counter banks (dark) along
the north edge, lanes 0 to 3 (red, orange, yellow, green), the descriptor
unit (light blue) and input unit (blue) in the south and west, the
statistics unit and record writer (teal) east of the macros, the tables
(violet) south of them.

## Using it

| command | what it does |
|---|---|
| `make ci` | test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, flow through global placement with its checks, `signoff run --early` on the placed database |
| `make signoff` | the whole flow to GDS (with the ECO stage on the routed database: Vt swap first, then sizing and buffering with an incremental route), the complete sign-off run and the project's own scripts (scan shift, four-state check, final figures, clock report, power reports) |
| `make views` | hand-off views in `build/views`: GDS, LEF, Liberty for the slow, typical and fast corners, netlists, SPEF, SDC for each mode |
| `make views-check`, `make views-check-demo` | the views read back by OpenSTA, a pin parser and KLayout; the demonstration on spoiled views |
| `make power-reports` | the three 20,000-cycle power runs, a report for each and the ratio table in `build/views/power` |
| `make slew-compare` | worst load slew of every net of 8 loads or more, routed against the placement estimate, by fanout (`SLEW_DB`, `SLEW_SPEF`) |
| `make spare-report` | spare cells of the final database (`SPARE_DB`): count, mix, area, ties, dont_touch and the largest distance from a standard cell to a cluster; `make spare-report-demo` must see it fail with one cluster removed and with one spare clock gate opened |
| `make eco-paths` | worst setup (SS) and hold (FF) paths of the signed-off database on sign-off's parasitics, with the unused spares near their cells |
| `make eco-metal ECO_NAME=NAME` | metal-only ECO from `eco/NAME.eco` on the signed-off database: edits, routing of the changed nets alone, fill, final report and GDS of flow variant `eco`, comparison with the base (`make eco-compare`) and the spare report |
| `make eco-signoff` | `signoff run signoff/dmap_eco.toml`: the ECO's sign-off, with `[frozen]` against the base's final database |
| `make eco-views`, `make eco-views-check` | hand-off views of the ECO's database in `build/views-eco`, checked against the ECO's sign-off |
| `make hold-slack` | every endpoint's hold slack, class and skew at one corner and mode (`HOLD_DB`, `HOLD_SPEF`, `HOLD_CORNER`, `HOLD_MODE`); `tclsh scripts/hold_compare.tcl` compares two such listings by class |

Tools: the machine's `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`) with the ASAP7 platform, Yosys with the slang frontend,
Verilator, Icarus Verilog, KLayout, Python 3 with pytest.

## Documents

- `doc/plan.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, registers and ordering rules
- `doc/integration.rst`: integration notes and the hand-off views
- `doc/design_review.rst`: review findings and the tests that cover them
- `runs/`: the table of runs and a record of each run that decided something

## Open items

Open items of a sign-off run stand in `tb/pending`, the project's only
list (it replaced `signoff/pending`); it is empty, since release 1.1 has
nothing open at sign-off. These misses and weaknesses stay listed:

- Releases 1.2 and 1.2.1 are not signed off (run "Release 1.2 and 1.2.1,
  second attempt"). Fixed since the first attempt and tried: the routing
  of changed nets is checked with the router's own DRC and routed again
  (release 1.2's ECO stage: 1 marker, cleared in one round; routing and
  DRC then passed at sign-off); the spare flops sit behind clock gates
  (idle 15.49% -> 14.84% of full load, a margin of 0.16 points). Left on
  the trial base, with fixes in main that no run has confirmed: equiv
  ERROR (8 spare flops undecided; now compared with the spare gates held
  open, which passed `signoff run --only equiv` there); clock-pin slew
  71.2 ps at TT on a spare flop (limit 60), since the gated spare
  branches were sparse (leaves of 3 to 15 flops spanning up to 123 um).
  Now a gate serves a few neighbouring clusters (27 gates; specification,
  "Spare cells"): on a trial up to the tree stage the worst spare
  clock-pin slew was 13.8 ps at TT and 18.6 ps at SS (placement
  estimate), with no sign-off or power run yet. Next: a clean
  `make signoff SIGNOFF_FLAGS=--record`, then the 1.2.1 ECO on it. On that trial base, setup
  at SS (+21.4 ps) and hold at FF (+6.0 ps) already met 1.2.1's aims
  (+10 and +5), so 1.2.1's proving change has to be chosen anew from the
  new base's paths (`eco/release_1_2_1.eco` was written for the first
  attempt's base).
- Idle power margin: 0.16 points on the trial base; the 27 spare gates
  (9 on that base) take an estimated 0.06 to 0.11 points of it, from the
  cells' data, not measured. An alternative that no run has tried:
  spare flops only in the control and register clusters, clocked
  straight from the tree (70 flops; estimated from the first attempt's
  per-instance idle power, 14.86%).
- A metal-only ECO trial (`eco/trial_1_2_hold.eco`: one spare delay
  cell on the trial base's worst hold path) is described in the run
  record; it is not a release.
- The detailed router, restarted on a routed block with no edit, reports
  about 1,500 M1 and M2 spacing violations in its own finished routing and
  works over every net (run "Release 1.2 and 1.2.1"): any flow step that
  reroutes on a routed database in the ordinary way meets them.
- Setup at SS is +2.5 ps on release 1.1 (+4.2 on release 1.2; +13.3 after
  the ECO of 1.2.1). The ECO stage repairs setup by Vt flavour only once
  an endpoint fails.
- Hold at FF is +3.7 ps on release 1.1, on an input port
  (`det_data[86]`); release 1.2 sets the port and macro hold margin to
  21 ps from the 20.0 ps loss measured in run "Release 1.1" and has +4.0
  ps at FF on a register path, 271 of its 350 hold cells on input ports.
- With a hold margin of 10 ps (a test setting), the ECO stage's hold Vt
  round slowed 73 cells and the slow corner's worst setup read -1,211 ps
  with no failing endpoint; the run at 9ea7446 (margin 3 ps) showed the
  same after a hold Vt round that slowed no cell: -1,081.2 ps at SS with
  no failing endpoint, and +14.7 ps once the stage went on. Not
  investigated.
- The flow's fanout limit of 64 is set from one routed database (run
  "Slew after routing"); nets of 64 loads are its largest.
- `u_input/s0_first` starts many of the worst paths after the tree and
  drives all four lanes; it is not copied by lane.
- Cell count: 91,298 against the estimate of 48,000 (within the bar of
  96,000).
- Survivors of the mutants: two in lane logic that a never-negative value
  makes dead, one clock gate stuck open (power only), one in the update
  engine (`layer_seen[0]` stuck at 1).
- Macro timing, macro power and the static drop rest on typical-only macro
  views and are estimates.

## Release 1.2 and 1.2.1

Not signed off (open items). Release 1.2 puts 1,161 spare cells into the
base layers (specification, "Spare cells"; integration notes, "Spare cells
and metal fixes"); release 1.2.1 is a metal-only ECO on release 1.2's
database that uses three of them. What was built (run "Release 1.2 and
1.2.1"):

- Spares: 94 clusters on an 11 x 8 grid, twice as dense over the control
  units (35 full clusters of 18 cells, 59 small of 9): 129 INVx2, 35
  BUFx2, 94 BUFx4f, 129 NAND2x1, 129 NOR2x1, 94 AOI21x1, 35 OAI21x1, 35
  AOI22x1, 35 OAI22x1, 94 XOR2x1, 35 XNOR2x1, 94 HB4xp67, 129 SDFHx1 (on
  the scan chains), 94 TIELOx1; 152.2 um2; every standard cell within
  14.0 um of a cluster (`make spare-report`, which fails on a database
  with one cluster removed: `make spare-report-demo`).
- Metal-only ECO stage (`make eco-metal`): edits from a description,
  routing of the changed nets alone, fill, final report and GDS, shape
  comparison with the base (`make eco-compare`); its own checks fail on
  bad inputs (`make eco-demo`). The base flow's ECO stage uses the same
  routing for its second repair, which release 1.2's run needed and
  completed (1 delay cell, 3 nets rerouted, detailed route 62 s).
- Why the old incremental route covered the whole block: restarted on a
  routed block, the router finds about 1,500 M1 and M2 spacing violations
  in its own routing with no edit at all, and reworks every net.

| figure | release 1.1 | release 1.2 | release 1.2.1 |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF FAIL (routing) | SIGNOFF FAIL (routing, drc); frozen 18 of 18 |
| setup at SS, TT, FF (ps) | +2.5, +156.4, +201.6 | +4.2, +143.6, +194.0 | +13.3, +143.2, +193.1 |
| hold at FF, TT, SS (ps) | +3.7, +10.1, +17.4 | +4.0, +10.5, +10.5 | +5.7, +10.5, +10.8 |
| placed cells | 91,264 | 92,587 (1,161 spares) | 92,587 |
| standard-cell area (um2), utilization | 12,263, 56.1% | 12,438, 56.6% | same |
| SLVT share of placed cells | 29.5% | 28.6% | same |
| hold cells: total, scan shift, input ports, functional | 244: 5, 230, 9 | 350: 70, 271, 9 | 350 and 1 spare delay cell |
| mean register arrival core / cfg, SS (ps) | 348.0 / 349.0 | 347.2 / 348.7 | 347.2 / 348.7 |
| mean register arrival core / cfg, TT (ps) | 251.7 / 255.8 | 251.3 / 256.2 | 251.3 / 256.2 |
| core_clk skew SS, clock-pin slew TT (ps) | 78.6, 55.8 | 93.6, 54.2 | same |
| power full load, of it standard cells (mW) | 74.22, 31.71 | 74.65, 32.14 | 74.65 |
| idle, quarter load of full load | 14.30%, 32.12% | 15.49% (fails), 33.08% | not run |
| static drop | 1.19%, 1.22% | 1.22% | 1.22% |
| ECO figures | -- | -- | cells added, removed, moved, resized 0; nets rerouted 9; masks M1 to M4, V1 to V3 |

Release 1.2's figures come from `make signoff SIGNOFF_FLAGS=--record` on a
clean checkout of commit 8f780fe (3 h 00 min); release 1.2.1's from `make
eco-metal ECO_NAME=release_1_2_1` and `make eco-signoff` at commit b83dde9
on that build. The record of neither was committed: `runs/signoff.csv`
stays release 1.1's. Not run, since neither release passed: `--release`,
`make views` and `make views-check` of 1.2.1, the idle and quarter-load
power of 1.2.1.

![release 1.2.1 layout with spares](doc/images/release_1_2_1.png)

Release 1.2.1's final layout (`scripts/layout_picture.py`): units as in
the picture above, spare cells as black marks, the three that the ECO uses
in red.

### Second attempt

Run "Release 1.2 and 1.2.1, second attempt" changed two things and tried
them, but made no release:

- The routing of changed nets (`flow/eco_route.py`) now checks them with
  the router's own DRC (`check_drc`, two grids) on the whole database and
  routes again, with a small held neighbour released or a blockage at the
  marker, at most four rounds. On the first attempt's 1.2.1 ECO: five
  corner-spacing markers, none after two rounds. In the second release
  run's ECO stage: one marker, none after one round; routing and DRC then
  passed at sign-off.
- Spare flops are behind a clock gate a grid row, shut in function by an
  enable flop (1,188 spare cells with the 27 of the gates).

Commit 9ea7446's clean run reached GDS, but its ECO stage and then
sign-off stopped on two faults (a 58-pin neighbour released; the gates'
nets named as their cells), both fixed in main. The figures below come
from a trial sign-off of that run's database with those 18 nets renamed
by a script, and a metal-only ECO trial on it; neither is a release, and
no record was committed.

| figure | release 1.2, first attempt | trial base, second attempt | ECO trial on it |
|---|---|---|---|
| sign-off | SIGNOFF FAIL (routing) | SIGNOFF FAIL: equiv error (8 spare flops undecided), clocks (71.2 ps slew at a spare flop) | same two; frozen 18 of 18, routing, DRC, LVS pass |
| setup at SS, TT, FF (ps) | +4.2, +143.6, +194.0 | +21.4, +127.4, +175.9 | +21.4, +127.4, +175.9 |
| hold at FF, TT, SS (ps) | +4.0, +10.5, +10.5 | +6.0, +10.4, +8.3 | +6.2, +10.4, +8.3 |
| placed cells, standard-cell area (um2) | 92,587, 12,438 | 92,579, 12,448 | same |
| SLVT share | 28.6% | 28.8% | same |
| power full load, standard cells (mW) | 74.65, 32.14 | 74.42, 31.91 | not run |
| idle, quarter load of full load | 15.49% (fails), 33.08% | 14.84%, 32.57% | not run |
| scan shift (`make netsim-scan`) | 16 of 16 | 16 of 16, 8,902 flops | not run |
| ECO figures | -- | -- | cells added, removed, moved, resized 0; nets rerouted 3; masks M1 to M4, V1 to V3 |

![trial of the second attempt, ECO trial layout](doc/images/trial_1_2_second.png)

The ECO trial's final layout (`scripts/layout_picture.py`). Red marks are
spare cells whose inputs are off a tie net: the delay cell that the trial
uses, and also the spare clock gates and enable flops, whose inputs are
the clock, the scan enable and the enable.

## Release 1.1

Release 1.1 recovers the area and power that release 1.0 spent on hold
repair and aligns the two clocks after routing (runs "Hold margins by
class", "Slew after routing" and "Release 1.1"):

- Hold repair by class of path, with margins measured as sign-off minus
  the tree stage's estimate per endpoint: register paths to 5 ps, port and
  macro paths to 15 ps, the kit's delay cells before buffers; scan chains
  walk each clock net's branches from the latest arrival.
- The tree stage repairs slew, capacitance and a fanout limit of 64 of the
  flow's own after its own moves (clock gate copies, the chain re-order),
  since nets of high fanout routed up to 2.1 times slower than estimated.
- The ECO stage gives the cfg_clk delay chain's buffers the Vt flavour
  that brings the clocks' mean arrivals together on extracted parasitics,
  then repairs setup and hold by Vt flavour; on release 1.1 it changed 14
  cells and no wire.

Release 1.1 is commit 872ac8c for the layout; figures from
`make signoff SIGNOFF_FLAGS=--record` on a clean checkout of it:

| figure | release 1.0 | release 1.1 |
|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS |
| setup at SS, TT, FF (ps) | +16.6, +155.2, +194.0 | +2.5, +156.4, +201.6 |
| hold at FF, SS (ps) | +6.1, +21.3 | +3.7, +17.4 |
| hold buffers | 4,994 BUFx2: scan shift 4,263, input ports 599, functional 132 | 244 (243 HB4xp67, 1 BUFx2): scan shift 5, input ports 230, functional 9 |
| core_clk mean register arrival, SS / TT (ps) | 347.6 / 251.4 | 348.0 / 251.7 |
| cfg_clk mean register arrival, SS / TT (ps) | 376.5 / 272.0 | 349.0 / 255.8 |
| cfg minus core, SS / TT (ps) | +28.9 / +20.6 | +1.0 / +4.1 |
| core_clk skew SS, clock-pin slew TT (ps) | 79.2, 56.9 | 78.6, 55.8 |
| placed cells | 96,443 | 91,264 |
| standard-cell area (um2) | 12,612 | 12,263 |
| utilization | 57.1% | 56.1% |
| SLVT share of placed cells | 27.9% | 29.5% |
| power at full load, of it standard cells (mW) | 74.62, 32.11 | 74.22, 31.71 |
| idle, quarter load | 14.13%, 31.99% | 14.30%, 32.12% |
| static drop VDD, VSS | 1.19%, 1.22% | 1.19%, 1.22% |
| ECO stage | 46 cells to a faster Vt | 10 chain buffers and 4 cells on hold paths changed Vt; no cell added, no wire changed |
| stage times (s): synthesis, floorplan, placement, tree, global route, detailed route, ECO, finish | 328, 87, 499, 693, 707, 6,571, 95, 324 | 356, 62, 402, 535, 557, 5,174, 225, 242 |

- `signoff run signoff/dmap.toml --release` on that database: SIGNOFF PASS,
  28 checks pass (the record check too); lock, frozen, antenna, rebuilt,
  levels and faults are not applicable. In the clean checkout lock has no
  locked originals beside it to compare; `signoff lock` in the working copy
  passes.
- `make views` and `make views-check` on that database: every item passes;
  OpenSTA's slack on the views is within 0.4 ps of sign-off's in func and
  shift at SS and FF, the LEF, Liberty and netlist agree on 580 pins, and
  KLayout finds the GDS at the LEF's 227.61 x 151.74 um.
  `make views-check-demo` sees each spoiled view fail.
- `make netsim-scan` failed in that run: the project's chain tracer did not
  follow the HB4xp67 delay cells on five scan inputs. With the tracer of
  commit 14c84ca it passes on the same netlist (16 of 16 chains), and
  commit 14c84ca changes nothing else that `make signoff` reads.
- The git tag `release-1.1` marks the commit of these records, whose flow,
  constraints and RTL equal 872ac8c's.

## Release 1.0

Release 1.0 is commit dfcbbe7: `make signoff` on a clean checkout of it
gives SIGNOFF PASS (run "Release run"). The views in `build/views` are
built by `make views` from that run's final database, with the view
writers of commit ec2dec3, which changed nothing before the views.

- `signoff run signoff/dmap.toml --release` on that database: SIGNOFF PASS,
  28 checks pass (the record check too); lock, frozen, antenna, rebuilt,
  levels and faults are not applicable. In the clean checkout lock has no
  locked originals beside it to compare; `signoff lock` in the working copy
  passes.
- `make views-check`: every item passes; OpenSTA's slack on the views is
  within 0.2 ps of sign-off's in func and shift at SS and FF, the LEF,
  Liberty and netlist agree on 580 pins, and KLayout finds the GDS at the
  LEF's 227.61 x 151.74 um. `make views-check-demo` sees each spoiled view
  fail.
- `make power-reports`: idle 14.13% and quarter load 31.99% of 32.11 mW
  standard-cell full load, at TT over 20,000-cycle runs (macro power an
  estimate).
- The git tag `release-1.0` marks commit dfcbbe7.
