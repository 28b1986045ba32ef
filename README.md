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

Status: release 1.0 is signed off. `make signoff` on a clean checkout of
commit dfcbbe7 (tag `release-1.0`, run "Release run" in `runs/`) gives
SIGNOFF PASS: 27 checks pass, the rest are not applicable (lock, frozen,
antenna, rebuilt, levels, faults, record), and the project's own scripts
pass. The table below gives that run's figures (row release-12g in
`runs/runs.rst`) unless marked.

The flow on main has changed since: hold repair by class of path with the
kit's delay cells, scan chains ordered by clock arrival, and an ECO stage
that aligns cfg_clk and repairs hold by Vt flavour before buffers (see
"Work after release 1.0"). Its first full run has not yet reached
sign-off, so main is not signed off.

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| core_clk 1.0 GHz, cfg_clk 500 MHz, setup | slack >= 0 in func and shift, SS, TT and FF | +16.6 ps at SS (was -11.1 before the ECO stage's Vt swap of 46 cells); +155.2 TT, +194.0 FF | release-12g |
| hold | slack >= 0 | +6.1 ps at FF, +21.3 ps at SS | release-12g |
| port budgets (det 400, hd 500, llr 650, axi 1000 ps) | met at sign-off | met | release-12g |
| registers on port paths against the mean clock arrival | within 5% of the period | 34.7 ps of 50 (core_clk), 3.2 ps of 100 (cfg_clk) | release-12g, `make final-figures` |
| clock-pin slew at TT | <= 60 ps | 56.9 ps, clocks check passes | release-12g, `make clock-report` |
| core_clk register skew | well under 100 ps | 79.2 ps at SS, 62.9 ps at TT (was 99.1 and 85.6) | release-12g, `make clock-report` |
| hold buffers | a few hundred | 4,994, of them 4,266 on scan shift paths (was 8,892 and 7,865); above the aim, see Open items | release-12g, `make clock-report` |
| slew, capacitance, fanout | Liberty and SDC limits | met at every corner | release-12g |
| static IR drop | <= 2% per rail | VDD 1.19%, VSS 1.22% | release-12g |
| DRC, LVS | no class beyond a stock block's; clean | both pass | release-12g |
| routing, antennas | clean | passes; global route 0 overflow, detailed route 0 violations | release-12g |
| equivalence, RTL comparison, crossings | proved | equiv, rtl and crossings pass | release-12g |
| bench on netlists (gatesim) | every run, random starts | 24 of 24 | release-12g |
| sustained rate (bench) | >= 3800 M RE-layers/s | 3836 | release-12g |
| back-to-back one-PRB groups | no stall cycle | 0 stall cycles | bench `test=short_groups` |
| latency, input register to output register | constant, <= 8 cycles | 7 cycles, asserted on every beat | bench, all runs |
| coverage | >= 90% lines and branches | 99.6% lines, 99.6% branches | release-12g |
| mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 95% (19 of 20) | release-12g |
| synthesized cells | estimate 48,000; bar 96,000 | 91,298 (SCALE_W 12) | release-12g |
| SLVT share | <= 35% of cells | 27.9% of 96,443 placed cells | release-12g, `make final-figures` |
| outline, fixed at RTL freeze | die <= 34,538 um2 | die 227.61 x 151.74 um (34,537.5 um2); 57.1% after the flow | release-12g |
| scan shift through every chain (`make netsim-scan`) | 16 chains pass | 16 of 16 on the final netlist | release-12g |
| no control output unknown after reset (`make netsim-xcheck`) | 11 outputs known | 11 of 11 on the final netlist | release-12g |
| idle and quarter-load standard-cell power, 20,000 cycles each | <= 15% and <= 40% of full load | idle 14.13%, quarter 31.99% of 32.11 mW (`make power-reports`) | release-12g |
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

The final layout of run "Release run" (commit dfcbbe7), drawn by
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
list (it replaced `signoff/pending`); it is empty, since release 1.0 has
nothing open and the flow on main has not yet reached sign-off. These
weaknesses stay listed:

- Release 1.1 is not done: its run had not reached sign-off (see "Work
  after release 1.0"), so its power ratios, clock arrivals at TT, cell
  area and hold slack at sign-off are not yet measured.
- In release 1.0, 4,994 hold buffers stand in the layout, and cfg_clk
  reaches its registers 29 ps after core_clk at SS (376.5 against
  347.6 ps mean).
- The ECO stage's second repair (buffers with an incremental route) has
  not completed on this design. In the release 1.1 run it was needed for
  35 slew misses on the scan enable's fanout, and its route went over the
  whole block at about 25 minutes a pass; the first attempt stopped on
  DRT-1231, whose retry then failed to find the pin (fixed in 71ba4a2);
  the second attempt met DRT-1231 on the same pin in its third pass and
  did not finish.
  The cause of those misses lies before routing and is not yet fixed: the
  global route stage's repair judged the scan enable's long nets on its
  estimates, and with the lower hold margin no hold buffer splits them.
- Input ports need their hold delay: an input's hold check carries the 5%
  derate on the whole insertion delay at both ends, with no common path
  credit, and the 8 ps uncertainty (run "Hold margins by class").
  They take 230 of the 244 hold cells of the release 1.1 run.
- `u_input/s0_first` starts many of the worst paths after the tree and
  drives all four lanes; it is not copied by lane.
- Cell count: 91,298 against the estimate of 48,000 (within the bar of
  96,000).
- Survivors of the mutants: two in lane logic that a never-negative value
  makes dead, one clock gate stuck open (power only), one in the update
  engine (`layer_seen[0]` stuck at 1).
- Macro timing, macro power and the static drop rest on typical-only macro
  views and are estimates.

## Work after release 1.0

Run "Hold margins by class" measured sign-off's hold slack on the release
database against the tree stage's estimate, endpoint by endpoint: register
paths lost at most 5 ps in 99% of endpoints, input ports 13 ps and macro
paths 10 ps. The 4,994 hold buffers of release 1.0 were 4,263 on scan
shift, 599 on input ports and 132 other functional. The flow now repairs
register paths to 5 ps and port and macro paths to 15 ps, with the kit's
delay cells (HB4xp67) before buffers, and walks each clock net's branches
from the latest arrival when it restitches the chains. The ECO stage first
gives the cfg_clk delay chain's buffers the Vt flavour that brings the two
clocks' mean arrivals together on extracted parasitics, then repairs setup
and hold by Vt flavour, and only then by buffers with an incremental route.

The release 1.1 run (run "Release 1.1 run", commit 07b6475 to detailed
routing) gave, before its ECO stage:

| figure | release 1.0 | release 1.1 run |
|---|---|---|
| hold cells after routing | 4,994 BUFx2 (4,266 scan shift, 728 other) | 244 (243 HB4xp67, 1 BUFx2): 230 input ports, 9 functional, 5 scan shift |
| routed nets | 96,515 | 91,284 |
| cfg_clk mean arrival against core_clk, SS, extracted | +29.0 ps (sign-off: 376.5 against 347.6) | +29.5 ps before the ECO stage, +0.4 ps after its Vt change of 9 of the 15 chain buffers (ECO's extraction) |
| tree, global route, detailed route (s) | 693, 707, 6,571 | 448, 444, 5,006 |

The ECO stage then needed its incremental route for slew misses on the
scan enable's fanout (see Open items), and the run had not reached
sign-off when this was written.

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
