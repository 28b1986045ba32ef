Release 1.2 and 1.2.1, second attempt
=====================================

Run "Release 1.2 and 1.2.1" left two causes of failure: the routing of
changed nets alone (``flow/eco_route.py``) left corner-to-corner spacing
misses, and the idle power of release 1.2 was 15.49% of full load against
15%. This record gives both fixes, the tests that decided them, and the
second release runs.

Idle power: what the spare flops cost
-------------------------------------

Per-instance power of release 1.2's idle power run (``instances.tsv`` of
the idle run of ``make power-reports``, corner TT), read by instance
name and cell, and the clock tree of release 1.2's final netlist
(``6_final.v``) walked from each clock buffer to its register sinks:

- idle standard-cell power 4.98 mW (47.49 mW in all, 42.51 of it the
  macros' estimate);
- the 129 spare flops: 0.157 mW, 1.22 uW each, eight times a block flop's
  mean (1,333 uW for 8,768 flops, most of them behind clock gates that are
  shut in idle);
- clock buffers whose sinks are spare flops only: 0.148 mW; buffers that
  serve spare flops among other sinks: 0.173 mW pro rata;
- the 1,032 spare gates and ties: under 0.002 mW together.

The spare flops and the branches built for them alone thus took about
0.31 mW, 0.95 points of the 15% limit: spares clocked from the ungated
root are the single cause of the 1.19-point rise over release 1.1.

Fix (``flow/spares.tcl``; specification, "Spare cells"): a clock gate for
each row of the spare grid (eight on ``core_clk``, one for the register
clusters on ``cfg_clk``), an ``ICGx1`` like the block's own, with its
clock pin on the root and ``scan_en`` on its scan enable. Its enable comes
from an enable flop, a scan flop on the root whose data input is tied
high, so that the gate is shut from the first clock edge on. A constant
enable was not used: with a tie cell on the enable and the scan enable held
low, OpenSTA sees a constant on the gate's output, and a scan input fed by
a spare flop then shows as an unconstrained endpoint (a four-cell netlist
with ``check_setup``, run here before the choice). The gates and enable
flops add 27 cells (9 ``ICGx1``, 9 ``SDFHx1``, 9 ``TIEHIx1``). A fix that
uses a spare flop moves its row's gate enable onto the gate's tie-high
net.

Trial up to the tree on the working tree (build of ``/var/cache``, 8
threads): the hook reported 94 clusters, 9 clock gates, 1,188 cells,
158.2 um2; the tree stage put the spare flops and enable flops on the
chains (lengths 584 to 585, cfg chain 138); ``make flow-check`` passed,
and ``make spare-report`` on the tree's database passed with the gates
(spare flops behind them: 7 to 29 a row, 8 on ``cfg_clk``). One gated
leaf net (row 6) was split by the tree stage for its slew.

Corner spacing in the routing of changed nets
---------------------------------------------

The router keeps no corner-to-corner spacing (``CORNERSPACING
CONVEXCORNER``, 20 nm on M2 and M3) between its new wires and the held
special wiring: all seven of the misses in run "Release 1.2 and 1.2.1"
lay between a rerouted net and a held neighbour, most of them between
two via enclosures on neighbouring tracks whose line ends are 2 nm apart
along the track.

Fix: ``flow/eco_drc.tcl`` runs the router's own check (``check_drc``) on
the written database, where every net is a regular wire, in a box around
each rerouted net (1 um margin). It works in windows of the global-routing
grid and may report a corner where a window cuts a shape, so it runs on
two grids (1.871 and 2.43 um) and keeps the markers that both give. For
each marker on a rerouted net, ``flow/eco_route.py`` releases the held
neighbour when its wire lies wholly at or below the ECO's top layer (it
loses its wire and is routed with the changed nets, so that the router
keeps its spacing to it); otherwise the marker's box, grown by 5 nm,
becomes a routing blockage. Routing then starts again from the patched
DEF in a new process, at most four rounds; a marker left after them
fails the step.

Tests on release 1.2.1's patched database of run "Release 1.2 and 1.2.1"
(the nine changed nets of that ECO, 6 threads):

- the check alone on that run's routed database found the five markers on
  rerouted nets that sign-off's routing check had listed for them, the
  same pairs, and no other (63 s): the check fails on that bad input.
- a first version that added blockages and routed again in the same
  session gave the same five markers each round: a router once started
  does not see blockages added later. Hence the new process.
- blockages alone, in new processes: five markers, then two, then the
  router could not keep off the blockages at one pin
  (``eco121_inv7284_far``, six routing violations) and the step failed.
- the released neighbours as above: round 0 five markers, five neighbours
  released; round 1 two markers (one new neighbour released, one
  blockage for a neighbour with wires above M4); round 2 none. 15 nets
  rerouted (9 changed, 6 released), 0 routing violations, 0 markers;
  about 12 min in all (each detailed route 123 to 150 s, mostly pin
  access of the whole block; each check about 1 min).

The release run at commit 9ea7446
---------------------------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of 9ea7446
(8 threads, empty build folder), started 18:03: synthesis to the tree
stage as in the trial above (setup -8.1 ps, hold +5.2 ps after the tree;
global route +7.3 / +5.2 ps), detailed route 19:50 (0 violations).

The ECO stage then needed its second repair (1 hold buffer, 27 Vt
changes, 3 nets). The routing's check found one marker (the enable net
``spare_gate_r4_en`` against ``u_stats/net8011``), released that
neighbour, a repair net of 58 pins, and its new wire met 17 markers with
nets of its own; with four more neighbours released and 8 blockages, the
third routing ended with 13 violations that the router could not clear,
and the run was stopped. Two faults of the release procedure showed:

- a 58-pin net is no neighbour to release: now only small signal nets
  (at most 6 pins) are released, other markers become blockages;
- the marker reader dropped the escapes of bus bits
  (``build_factor\[150\]``), so such neighbours were not found in the
  database and became blockages; the names are now kept as the database
  spells them (commit a97a74a).

From the ECO stage on, the same build ran again with a97a74a: the check
found the one marker, made it a blockage, and the second routing left
none (3 nets, 1 round, 474 s for the stage). Sign-off then stopped on a
fault of the spare gates themselves: each gate's tie-high net and enable
net had the names of the tie cell and the enable flop (``spare_gate_r4_hi``,
``spare_gate_r4_en``). Sign-off's Yosys reads stop on a wire and a cell of
one name (equiv, rtl, structure, crossings, power, ir: error), and the
parasitics of those 18 nets went unread (parasitics failed; the hold
check then read -9.0 ps at FF on ``spare_gate_r4_en`` to
``u_stats/layer_seen[9]``). The nets are now ``spare_gate_*_high`` and
``spare_gate_*_enable`` (commit e47698f). A clean run of e47698f was
started at 20:30 and stopped: it could not have ended in time for this
record.

Trial sign-off of the spare gates
---------------------------------

To judge the rest, the 18 nets of that run's final database were renamed
by a script (the names e47698f gives them), and sign-off ran on it
(``make signoff-run`` without ``--record``, ``make power-reports`` and the
project's scripts; not a release, and no record is committed):

- SIGNOFF FAIL: 26 checks passed; routing (the ECO stage's rerouted nets
  included) and DRC passed; equiv ERROR: 8 of 8,785 registers undecided,
  all spare flops (``spare_005_flop_1``, ``spare_010_flop_0`` and six
  more): behind a shut gate a spare flop holds a value that no start state
  fixes; clocks FAIL: clock-pin slew 71.2 ps at TT on
  ``spare_069_flop_0/CLK`` (limit 60).
- setup +21.4 ps SS, +127.4 TT, +175.9 FF; hold +6.0 ps FF, +10.4 TT,
  +8.3 SS (func and shift alike); 92,579 placed cells, 12,448 um2 of
  standard cells, utilization 57.0% (sign-off) / 56.6% (``make
  final-figures``), SLVT 28.8%; static drop 1.22%.
- power: full load 74.42 mW, standard cells 31.91 mW; idle 14.84%, quarter
  load 32.57% of full load (4.735 and 10.395 mW): the gates took idle
  from 15.49% to 14.84%, 0.65 points, against the 0.95 that the spare
  flops and their branches had cost.
- ``make netsim-scan``: 16 of 16 chains, 8,902 scan flops (spare and
  enable flops among them); ``make netsim-xcheck``: 11 of 11.

Fixes for both misses, in main after this run:

- equiv: ``[[inserted]]`` holds ``spare_gate_*/ENA`` at 1 with the reason
  (held open, a spare flop takes its tied data input, as in release 1.2's
  first design; spare flops reach no output in function either way).
  ``signoff run --only equiv`` on the trial base with that setting: 6 of
  6 items passed.
- clock slew: not fixed. The gated spare branches are sparse: row 6's
  gate drives 29 spare flops over the core's width, and the tree builder
  gave the gated branches 21 leaf nets of 3 to 15 spare flops each,
  spanning up to 123 um (Manhattan, final database of the trial). The tree stage's
  split of slow leaves (4 sinks or more) took the half farthest from the
  driver, which lay on both sides of it (``clkbuf_split_0`` drove four
  spare flops from x = 21 to 134 um). A split at the median along the
  sinks' wider spread was tried on the trial's tree stage (working tree,
  6 threads): the estimated worst clock slew at a spare flop stayed at
  84.7 ps (slow corner, ``spare_074_flop_0``, a leaf of fewer than four
  sinks that no split touches), so the change was left out. Ways that no
  run has tried: a clock gate for a few clusters rather than a row, so
  that its leaves are dense; or the spare flops ungated and only in the
  control and register clusters (70 flops; from the first attempt's
  per-instance idle power, 14.86% estimated).

Metal-only ECO trial on the trial base
--------------------------------------

``eco/trial_1_2_hold.eco`` puts a spare delay cell (``spare_019_hb4_0``,
3.1 um away) on the trial base's worst hold path at FF (+6.0 ps,
``u_lane_0/g_bit[0].s6_byte[1]`` to ``u_lane_0/g_bit[0].out_byte[1]``).
``make eco-metal ECO_NAME=trial_1_2_hold`` on that build: edits 12 s,
route 70 s (3 nets, no marker in the first check), fill 11 s (no fill
change), final report and GDS 235 s; ``make eco-compare``: cells added,
removed, moved, resized 0, nets rerouted 3, masks M1 to M4 and V1 to V3.
``make eco-signoff`` (``signoff/dmap_eco.toml``, started before the
``[[inserted]]`` setting for equiv, no ``--record``): SIGNOFF FAIL, 26
passed; ``[frozen]`` 18 of 18 (nets_rerouted 3), routing, DRC, LVS,
slack, IR passed; equiv error and clocks failed as on the base; record
error (no row for ``dmap_eco``, as a run without ``--record`` leaves it).
Hold at FF +6.0 -> +6.2 ps, setup at SS +21.4 ps unchanged. The routing
of changed nets, with its check, passed sign-off's routing and DRC
checks on this change.

Not done in this record: the clean release run of main, release 1.2.1's
proving change (on this trial base both of its aims were already met:
setup +21.4 ps at SS, hold +6.0 ps at FF), ``--release``, the views.
