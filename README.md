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

Status: release 1.1 (commit 872ac8c, tag `release-1.1`) is the last
released layout, and release 1.0 stays buildable at tag `release-1.0`.
Main mends four functional faults found after release 1.1: a record opened
at a later REC group of a slot whose first REC group passed with
RECORD_EN clear, an update rule that settled where a bin's LLRs average
its nominal centre rather than at the calibrated factor, header and sum
words that the record writer lost when a record closed two cycles after
the one before it, and sum words that it lost when the records of three
or four back-to-back one-PRB slots closed behind a record (specification,
"Record" and "Update engine"; design review F1 to F3). The record writer's
queues now hold four header words and eight sum words, against at most
two and five that can wait, and a record that ends at its END group is
CLOSED within 24 cycles of its last recorded LLR beat, where the
specification said 16 before (specification, "Record", "Format"). Main
also carries release 1.2's spare cells, with a clock gate for a few
neighbouring clusters, sizes the buffers over the clock gates at the tree
stage and swaps leaky cells in the ECO stage (specification, "Idle
power"), and synthesizes a lane alone (specification, "Synthesis").

Main's layout does not sign off. `make signoff SIGNOFF_FLAGS=--record
FLOW_CORES=8` in a clean clone of commit 14fdf20 with an empty build
folder, continued from the ECO stage at fa18a4b (run "Record queue
depths", row rel-40a in `runs/runs.rst`, `runs/signoff.csv` its record),
gave SIGNOFF FAIL: 25 checks pass, and slack (hold -3.7 ps at FF on two
scan paths) and clocks (core_clk port registers 65.7 ps from the mean
clock arrival at SS, limit 50 ps) fail. The metal-only ECO
`eco/record_queue_hold.eco` (`make eco-metal ECO_NAME=record_queue_hold`,
then `make eco-signoff SIGNOFF_FLAGS=--record`) mends the hold: its
sign-off gives SIGNOFF FAIL with 27 checks passed and only clocks failed
(the same port-register skew), hold +3.3 ps at FF, and its frozen check
confirms a metal-only change. The port-register skew needs a change at
the tree stage and a new run; both misses now stand in `tb/pending`. The
project's scripts in the same `make signoff` ran on the base: scan shift
(16 of 16 chains), four-state check (11 of 11), clock report and spare
report pass, final figures fail on the same port-register skew, and the
power reports pass (idle 13.93%, quarter load 31.59% of 32.26 mW). No
`--release` run, views or release tag were made. CI (`.ci/run`, empty
HOME) passed on clean checkouts of 145d08d, which has the RTL, the test
steps and the case notes, and of 0ea68b0, which adds the specification,
the ECO stage's change, the ECO description and configuration, the
pending list and the records of the run; the commit after it changes the
README only.

The case `reset_feedback` (core resets while an accepted feedback beat
waits behind the beat being counted; DMAP reference model, "Use") runs as
an extra bench of the sign-off configuration, since the bench of
`design.json` holds twelve runs, its most; the coverage and mutant checks
run it, in CI too. On the RTL with the feedback capture register's reset
removed (`tests/faults/capture_valid_reset.patch`, applied with `patch
-p1` in a copy) `FB_UNMATCHED` reads 1 for 0 after each of its two
resets, so `signoff run signoff/dmap.toml --only coverage` stops with that
run failing.

## Targets and results

| target | limit | release 1.1 (release-12j) | main (rel-40a, commit 14fdf20) |
|---|---|---|---|
| core_clk 1.0 GHz, cfg_clk 500 MHz, setup | slack >= 0 in func and shift, SS, TT and FF | +2.5 ps at SS (1.0: +16.6); +156.4 TT, +201.6 FF | +10.1 ps at SS; +139.3 TT, +184.4 FF (base sign-off) |
| hold | slack >= 0 | +3.7 ps at FF, +10.1 TT, +17.4 SS (1.0: +6.1 FF, +21.3 SS) | -3.7 ps at FF (two scan paths, missed), +8.9 TT, +7.8 SS (base sign-off); +3.3 ps at FF after the metal-only ECO (ECO sign-off) |
| port budgets (det 400, hd 500, llr 650, axi 1000 ps) | met at sign-off | met | met (sign-off) |
| registers on port paths against the mean clock arrival | within 5% of the period | 33.8 ps of 50 (core_clk), 3.4 ps of 100 (cfg_clk) (`make final-figures`) | 65.7 ps of 50 (core_clk, `u_input/s0_desc[24]`, 17 of 523 over at SS, 1 at TT), missed; 18.1 ps of 100 (cfg_clk) (sign-off, `make final-figures`) |
| clock-pin slew at TT | <= 60 ps | 55.8 ps, clocks check passes (`make clock-report`) | 53.6 ps (sign-off) |
| core_clk register skew | well under 100 ps | 78.6 ps at SS, 62.5 ps at TT | 120.7 ps at SS, 93.5 ps at TT (`make clock-report`), over 100 ps at SS |
| cfg_clk against core_clk, mean register arrival | within 10 ps at SS and TT | +1.0 ps at SS (349.0 against 348.0), +4.1 ps at TT (255.8 against 251.7); 1.0: +28.9 and +20.6 | +0.3 ps at SS (366.8 against 366.5), +3.5 ps at TT (268.4 against 264.9) (`make clock-report`) |
| hold buffers | a few hundred, under 500 | 244 (243 HB4xp67 delay cells, 1 BUFx2): 230 on input ports, 9 functional, 5 scan shift (1.0: 4,994) | 371 (367 HB4xp67, 4 BUFx2): 261 on input ports, 96 scan shift, 14 functional (`make clock-report`) |
| slew, capacitance, fanout | Liberty and SDC limits | met at every corner | met (sign-off electrical) |
| static IR drop | <= 2% per rail | VDD 1.19%, VSS 1.22% | VDD 1.19%, VSS 1.22% |
| DRC, LVS | no class beyond a stock block's; clean | both pass | both pass |
| routing, antennas | clean | passes; global route 0 overflow, detailed route 0 violations | routing passes; global route 0 overflow, detailed route 0 violations |
| equivalence, RTL comparison, crossings | proved | equiv, rtl and crossings pass | equiv, rtl and crossings pass |
| bench on netlists (gatesim) | every run, random starts | 24 of 24 | 24 of 24 |
| sustained rate (bench) | >= 3800 M RE-layers/s | 3836 | 3836 |
| back-to-back one-PRB groups | no stall cycle | 0 stall cycles (bench `test=short_groups`) | 0 stall cycles |
| latency, input register to output register | constant, <= 8 cycles | 7 cycles, asserted on every beat | 7 cycles |
| coverage | >= 90% lines and branches | 99.6% lines, 99.6% branches | 99.5% lines, 99.5% branches |
| mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 95% (19 of 20) | 86.7% (26 of 30), 95% (19 of 20) |
| synthesized cells | estimate 48,000; bar 96,000 logic cells | 91,298 with buffers | 101,355 with buffers, 94,015 logic cells (sign-off size check on the joined netlist) |
| SLVT share | <= 35% of cells | 29.5% of 91,264 placed cells (1.0: 27.9% of 96,443) (`make final-figures`) | 9.5% of 105,136 standard cells after the flow (`make final-figures`) |
| outline, fixed at RTL freeze | die <= 34,538 um2 | die 227.61 x 151.74 um (34,537.5 um2); 56.1% after the flow (1.0: 57.1%) | same die; 62.0% after the flow |
| scan shift through every chain (`make netsim-scan`) | 16 chains pass | 16 of 16 on the final netlist, with the tracer of 14c84ca | 16 of 16 on the final netlist (10,855 scan flops) |
| no control output unknown after reset (`make netsim-xcheck`) | 11 outputs known | 11 of 11 on the final netlist | 11 of 11 on the final netlist |
| idle and quarter-load standard-cell power, 20,000 cycles each | <= 15% and <= 40% of full load | idle 14.30%, quarter 32.12% of 31.71 mW (`make power-reports`); margins 0.70 and 7.88 points | idle 13.93%, quarter 31.59% of 32.26 mW (`make power-reports`); margins 1.07 and 8.41 points |
| floorplan and scan targets (`scripts/check_floorplan.tcl`) | pass | all items pass | all items pass (CI); utilization 60.0% at floorplan, the check's upper bound |

The main column's layout figures come from rel-40a (run "Record queue
depths"): the base's sign-off run and the project's scripts that followed
it in the same `make signoff`, coverage and mutants from the same sign-off
run, and the hold after the metal-only ECO from the ECO's sign-off.

Macro timing and power rest on typical-only macro views and are
estimates.

## RTL freeze

The RTL is frozen at commit 8edf002. The synthesized netlist at freeze had
11,616.2 um2 of standard cells with scan and 6,554.2 um2 of macros; at 54%
starting utilization that gives a 1.5:1 core of 224.37 x 149.58 um in a die
of 227.61 x 151.74 um (34,537.5 um2), fixed in `flow/outline.mk`. The RTL
changes after the freeze (run "RTL changes after the freeze") bring the
area with scan to 11,955.7 um2, so `make flow-outline-check` now shows a
different outline; the frozen one stays. The record and update fixes
(run "Record and update fixes") bring the synthesized standard cells to
11,845.4 um2 before scan, the record write queues (run "Record write
queues") to 12,142.6 um2, and their depths of four and eight words (run
"Record queue depths") to 12,683.0 um2, with a utilization at floorplan of
60.0% on the frozen outline, the upper end of the 52 to 60% that the
floorplan check holds.

## Layout

![main layout](doc/images/record_queue_depths.png)

The final layout of main's run after its metal-only ECO (run "Record queue
depths", row rel-40a, commit 14fdf20, the ECO of 3222c16), drawn by
`scripts/layout_picture.py`: record buffers and
counter banks (dark) along the north edge, lanes 0 to 3 (red, orange,
yellow, green) across the south and middle, the descriptor unit (light
blue) and input unit (blue) in the west and south-west, the statistics
unit, record writer and update engine (teal) east of the macros, the
tables (violet) south of them; spare cells are black marks. The layout of
the run "Record write queues" (rel-34a, the last that signed off) is
`doc/images/record_write_queues.png`, and that of the run "Idle power"
(rel-30a) `doc/images/idle_power.png`.
Release 1.1's final layout is `doc/images/final.png`.

## Using it

| command | what it does |
|---|---|
| `make ci` | test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, flow through global placement with its checks, `signoff run --early` on the placed database |
| `make signoff` | the whole flow to GDS (smaller buffers over the clock gates at the tree stage; the ECO stage on the routed database: Vt swap first, then the leakage swap, then sizing and buffering with an incremental route), the complete sign-off run and the project's own scripts (scan shift, four-state check, final figures, clock report, power reports) |
| `make views` | hand-off views in `build/views`: GDS, LEF, Liberty for the slow, typical and fast corners, netlists, SPEF, SDC for each mode |
| `make views-check`, `make views-check-demo` | the views read back by OpenSTA, a pin parser and KLayout; the demonstration on spoiled views |
| `make power-reports` | the three 20,000-cycle power runs, a report for each and the ratio table in `build/views/power` |
| `make slew-compare` | worst load slew of every net of 8 loads or more, routed against the placement estimate, by fanout (`SLEW_DB`, `SLEW_SPEF`) |
| `make spare-report` | spare cells of the final database (`SPARE_DB`): count, mix, area, ties, dont_touch, the clock gates and the largest distance from a standard cell to a cluster; `make spare-report-demo` must see it fail with one cluster removed, with one spare clock gate opened and with a spare flop on a far gate |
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

Open items stand in `tb/pending`, the project's only list: the core_clk
port-register skew at SS and TT (for the base and the ECO) and the base's
hold at FF, so a sign-off run on main's layout ends in SIGNOFF OPEN at
best, not PASS. These misses and weaknesses stay listed:

- Main's layout (run "Record queue depths", row rel-40a) does not sign
  off. The core_clk port registers reach 65.7 ps from the mean clock
  arrival at SS against a limit of 50 ps (17 of 523 over, the latest
  `u_input/s0_desc[24]` at 432.2 ps against a mean of 366.5; 54.6 ps and
  one register at TT); rel-34a had 49.2 ps. The register skew at SS grew
  from 72.9 to 120.7 ps with them. Not analysed further: the tree stage,
  whose arrivals the ECO stage and the metal-only ECO keep, must bring
  these registers nearer the mean, and that needs a new run from the tree
  stage.
- The base layout misses hold at FF by 3.7 and 2.7 ps on two scan paths
  whose capturing flops the ECO stage put behind new clock buffers; the
  metal-only ECO `eco/record_queue_hold.eco` mends them, outside `make
  signoff`, which builds the base only. It runs at commit 3222c16 or later
  on the final database of `make signoff` at 14fdf20 with the ECO stage of
  b0496bb (the base of rel-40a), and is not part of CI. Setup at SS is +10.1 ps after the
  ECO stage's second Vt swap (b0496bb).
- The bounds of the record writer's queues (two header words, five sum
  words) and the time to CLOSED (21 cycles, 24 allowed) rest on the
  argument in the specification ("Record", "Format") and on 12,372 random
  and targeted streams of the RTL with queues of 16 words (run "Record
  queue depths"); no proof of them was run, and the streams and the
  monitor are not in the tree. The reference model does not model how
  long a buffer stays WRITING, so streams that open a record within that
  time are not cases. Steps 24 and 27 of the records case rest on this
  design's write schedule (a record opens in the cycle after the buffer
  in its turn becomes CLOSED) and must be placed again if that schedule
  changes. The test case format's case table (a locked copy) does not list
  step 27.
- The floorplan's utilization is 60.0%, the floorplan check's upper bound,
  after the queues' 2,723 cells.
- The idle power ratio of 13.93% leaves 1.07 points (13.52% at rel-34a).
  In rel-24h's idle run the clock buffers over registers that no gate
  shuts took 1.14 mW and
  those registers' clock pins 1.31 mW (1,102 SDFHx1); neither is changed
  by the idle power steps, and the tree builder still makes every other
  clock buffer a BUFx12 (`CTS_BUF_LIST`).
- `DMAP_IDLE_POWER=eco` gives the ECO-stage form of the buffer step (run
  "Idle power", row rel-29c, made at commit b39f6c7 with the routing
  continued at 6e190de, then switched by `DMAP_ECO_IDLE_POWER=1`), whose
  ECO routing of 129 nets left five corner-spacing markers after eight
  rounds, with setup -8.7 ps (SS) and hold -3.1 ps (FF) after extraction.
  It is not part of `make signoff` or CI. Since then a swapped buffer's
  nets are estimated again in that form too (from global routes); that
  form has not been run since.
- The leakage step's tier at 25 ps of slack went back whole on rel-24h's
  database (it left the worst setup 1.8 ps below its start); on rel-30a's
  it kept 914 cells and sent 6,326 back; on rel-34a's and rel-40a's it went
  back whole (setup 9.24 ps against 12.19, and 5.03 against 10.42).
- The ECO routing's design-rule check reads the whole database (26 GB) and
  the router keeps up to 22 GB, so each runs in a process of its own; two
  such processes at once do not fit the machine's 47 GB.
- The tree stage's split of a leaf clock net (flow/post_cts.tcl) moves the
  far half of its registers behind a new buffer and leaves the near half on
  the old one, even where the whole group lies far from it: on the run
  "Record and update fixes" ten registers of the descriptor unit stayed
  60 um from their leaf buffers (clock-pin slew 81.7 ps at TT; rel-34a
  had no clock pin over 60 ps at the ECO stage). The ECO stage now puts such pins
  behind a buffer of their own, which delays them (52 ps at FF on one
  net), and mends the hold that this costs by Vt flavour; the split in the
  tree stage itself is not changed.
- The ECO stage judges setup without paths from `scan_en`, since sign-off
  holds that port constant in both modes; the flow's earlier stages still
  time and repair them.
- A step that gave leaf clock buffers of the worst hold path another
  flavour (4208ca6) stopped with SIGSEGV after its first swap (a path read
  after a change on it) and was reverted; the hold it would have added
  (+2.7 ps at FF after one swap) is not in the flow.
- The cfg_clk alignment of the ECO stage changed 3 of its 12 buffers in one
  run and 4 in the next on the same routed database (e8159d9 and e2da38c,
  whose ECO stages differ only after that step). Not investigated.
- Releases 1.2 (spare cells) and 1.2.1 (a metal-only ECO on it) are not
  signed off and not tagged (runs "Release 1.2 and 1.2.1" and "Release 1.2
  and 1.2.1, second attempt"). Their ECO descriptions need the layouts that
  they were written for: `eco/release_1_2_1.eco` runs at commit b83dde9
  on the final database of commit 8f780fe's `make signoff`, and
  `eco/trial_1_2_hold.eco` at commit f4a598f on the final database of
  commit 9ea7446's run with the spare gates' nets renamed as e47698f names
  them. Neither is part of `make signoff` or CI.
- The sign-off bench takes twelve runs at most, so the tests of the four
  faults are steps of `records` (13 to 15 and 16 to 27) and `updates` (8
  to 12), not cases of their own, and the case `reset_feedback` runs as an
  extra bench: the bench and gatesim checks do not run it (so it has not
  run on a netlist), a `--release` run does not count it for coverage or
  mutants, and the test case format (section "Cases") does not list it.
- The two resets of `reset_feedback` find the waiting beat in the capture
  register because counting takes one cycle an entry (about 30 cycles of
  margin); no assertion in the case checks that the beat is still waiting
  when the reset arrives.
- The update settles 6 to 8% below the calibrated factor at 2 and 4 dB in
  the model's settling study, since a bin's pooled log ratio falls short
  of its mean magnitude when the magnitudes spread; single runs scatter by
  up to 18%.
- Survivors of the mutants: two in lane logic that a never-negative value
  makes dead, one clock gate stuck open (power only), one in the update
  engine (`layer_seen[0]` stuck at 1), and the bin-2 sum's modulation
  bound forced true in the record writer, which changes nothing at the
  ports because a group's first beat clears the stage-6 bytes beyond its
  modulation.
- The detailed router, restarted on a routed block with no edit, reports
  about 1,500 M1 and M2 spacing violations in its own finished routing and
  works over every net (run "Release 1.2 and 1.2.1"): any flow step that
  reroutes on a routed database in the ordinary way meets them.
- Setup at SS is +2.5 ps and hold at FF +3.7 ps on release 1.1. The ECO
  stage repairs setup by Vt flavour only once an endpoint fails.
- After a hold Vt round, the ECO stage's slow-corner setup has read
  -1,081 and -1,211 ps with no failing endpoint (runs at 9ea7446 and with
  a 10 ps test margin). Not investigated.
- The flow's fanout limit of 64 is set from one routed database (run
  "Slew after routing"); nets of 64 loads are its largest.
- `u_input/s0_first` starts many of the worst paths after the tree and
  drives all four lanes; it is not copied by lane.
- Macro timing, macro power and the static drop rest on typical-only macro
  views and are estimates.

## Release 1.2 and 1.2.1

Not signed off. Release 1.2 put spare cells into the base layers
(specification, "Spare cells"; integration notes, "Spare cells and metal
fixes") and release 1.2.1 was a metal-only ECO on it (`make eco-metal`,
`make eco-signoff`). Two attempts are recorded in runs "Release 1.2 and
1.2.1" (commit 8f780fe, ECO at b83dde9: SIGNOFF FAIL on routing; idle
15.49%) and "Release 1.2 and 1.2.1, second attempt" (commit 9ea7446:
routing and DRC passed after the routing of changed nets was checked with
the router's own DRC; a trial sign-off failed on equivalence of 8 spare
flops, since compared with the spare gates held open, and on a 71.2 ps
clock-pin slew at a spare flop, since met by a gate for a few clusters at
the tree stage of a trial (13.8 ps, an estimate); idle 14.84%). The layout picture of that trial is
`doc/images/trial_1_2_second.png`, and release 1.2.1's is
`doc/images/release_1_2_1.png`.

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
| hold buffers | 4,994 BUFx2: scan shift 4,263, input ports 599, functional 132 | 313 (308 HB4xp67, 5 BUFx2): 239 on input ports, 68 scan shift, 6 functional |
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
