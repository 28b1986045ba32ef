Idle power
==========

The layout of the run "Record and update fixes" (row rel-24h) signed off,
but its idle standard-cell power was over the limit. This record gives the
cause, read from the per-instance report of that run's idle power run, the
two steps that mend it, their trials, the ECO run that laid the block out
with both in the ECO stage (rel-29c) and the run that sized the clock
buffers at the tree stage instead (rel-30a), which signed off.

What came out
-------------

The project's power-ratio report on rel-24h's three power runs (workload
and idle from its ``make signoff``; quarter load run afterwards on the same
database, since it had not finished)::

   $ python3 scripts/power_ratios.py signoff-power-{workload,idle,quarter}/report.json
   full_load_cell_power_mw 32.8667
   FAIL idle_power_pct 15.41 (limit 15)
   pass quarter_power_pct 32.83 (limit 40)

Where the idle power goes
-------------------------

``instances.tsv`` of the idle run (TT, 20,000 cycles), summed by cell and
by the clock net that each clock buffer drives, with the tree of the final
database walked from each buffer to its register and gate clock pins:

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - idle power (mW)
   * - clock buffers in all
     - 1,574 BUFx12 and a few others
     - 3.07
   * - of them, over the clock gates (driving only gates or delay buffers)
     - 97 and 42 delay buffers
     - 1.10 and 0.40
   * - of them, over registers that no gate shuts
     - 85
     - 1.14
   * - of them, to the macros and on cfg_clk
     - 14 and 29
     - 0.24 and 0.13
   * - clock pins of registers that no gate shuts
     - 1,102 SDFHx1
     - 1.31
   * - clock gates (ICGx1, own power)
     - 294
     - 0.10
   * - leakage of all standard cells
     - 100,390
     - 0.49, of it SLVT 0.43
   * - data cells, switching and internal
     -
     - under 0.2

Idle power is clock and leakage; the data cells hold their operands. The
buffers over the clock gates are the largest share that serves little: the
tree builder makes every buffer a BUFx12 (``CTS_BUF_LIST``) and balances
the gated branches with delay buffers, yet each of those buffers drives one
to four gates. The 27 spare gates' share of them, each buffer's power
shared out by the gates below it, is 0.19 mW (0.6 points of the ratio),
against the 0.02 to 0.035 mW that the specification had estimated from the
gates' own pins. The rise over release 1.1 (clock power 2.42 mW then, 3.23
mW in sign-off's figure now) lies in this tree, which now has 292 gates
and the spare gates among them. A swap of the 1,102 free-running registers
to RVT would save 3.5% of their power (estimate on the same activity), so
it was not taken.

Fix, first form
---------------

Two steps in the ECO stage after its timing repairs (``flow/eco.tcl``; the
buffer step moved to the tree stage afterwards, below):

- Leakage: SLVT data cells whose outputs keep 100 ps, then 50 ps, of setup
  slack at both corners take LVT in the same layout. A cell goes back if it
  lies on a path under the 10 ps margin, loads a net of such a path or
  drives a side input of one of its cells. A tier at 25 ps left the worst
  path 1.8 ps worse and went back whole.
- Buffers over the clock gates: each BUFx12 that drives only gates or delay
  buffers takes the smallest LVT buffer that moves no register or gate
  clock below its input net by more than its slack less the margins (at
  most 5 ps), with its loads' slew within 60 ps at the slow corner.

Estimates on rel-24h's own activity (``sta::instance_power`` with the power
runs' annotation, rel-24h's TT parasitics, so new wires are not counted):
the leakage swap of 17,121 cells took idle from 5.06 to 4.81 mW and full
load from 32.44 to 31.70 mW (LVT cells also switch with less internal
power); the 97 resized buffers took both by 0.33 mW.

Trials
------

Row rel-29a (ECO stage of 47c0aa4's first form on rel-24h's routed
database, in a scratch clone): the leakage tiers went back whole, since
after thousands of swaps the timer's worst slack was stale (-532 ps on a
path that a full report put at +764 ps); the stage now finds the timing
again in full after each tier (``sta::delays_invalid``). A trial on
sign-off's SS parasitics then showed the last loss of 0.54 ps on the worst
path: the timer carries the worst slew of a cell's inputs to its output, so
LVT drivers of side inputs slowed it, and those go back too. The routing of
that trial stopped on ``clknet_0_cfg_clk``, whose wire carries the tree's
non-default rule, which ``flow/eco_route.py`` does not copy; such nets keep
their buffers.

Row rel-29b (the clock step alone, same database): 97 buffers resized and
129 nets rerouted, but the router left four M2 shorts between the new pin
access of delay buffers and held neighbours' wires for 60 iterations (26
minutes), and the design-rule check that follows was killed for want of
memory (26 GB beside the router's 22 GB)::

   violation type: Short
        srcs: net:delaynet_12_core_clk net:net14129
        bbox = (186.9700, 68.6160) - (187.0070, 68.6340) on Layer M2

``flow/eco_route.py`` now ends a round after 16 router iterations (739, 27,
10, 5, 5 and then 4 violations) and releases held small signal nets that
the router's own violations name, as it already did for the check's
markers (efee3ef).

The run
-------

Row rel-29c: ``make signoff SIGNOFF_FLAGS=--record FLOW_CORES=8`` in a
clean clone of b39f6c7 on a copy of rel-24h's build, so that the flow went
on from its routed database (d883bee's RTL) with the new ECO stage. The
stage's first session gave::

   [INFO FLW-0938] eco: leakage tier 100 ps, 13928 cells to LVT, 170 back, setup 7.9 ps, hold 3.9 ps
   [INFO FLW-0938] eco: leakage tier 50 ps, 3199 cells to LVT, 2711 back, setup 7.9 ps, hold 3.9 ps
   [INFO FLW-0940] eco: leakage tier 25 ps left setup at 6.02 ps against 7.86, all back
   [INFO FLW-0939] eco: 97 of 97 clock buffers over gates resized, hold 4.5 ps, setup 8.7 ps
   [INFO FLW-0922] eco: 2 cells added, 17256 resized, 0 moved, 0 removed, 129 nets to reroute

Round 0 of its routing released the three held nets of its router's shorts
(the scan enable of seven registers among them), and its checks then gave
55, 16, 7, 4, 2, 1 and 5 corner-spacing markers (M2 and M3, between
rerouted clock nets or released neighbours and held wires) after rounds 1
and 3 to 8; each release brings new neighbours beside the rerouted wires.
The step failed after four rounds; at 6e190de, which allows eight, the
routing went on by hand from round 4's check in the same clone, and failed
after round 8 with five markers left (176 nets rerouted, 8,098 s for the
whole stage). The finish steps, the final report and the power runs were
then run by hand on that routed database, so that its power could be
measured; it is not a layout that can be signed off. After extraction its
timing had moved further than the budgets on placement-time estimates
allowed::

   [INFO FLW-0920] eco after slow: setup -8.7 ps (2 failing), hold -1.1 ps (1 failing), ...
   [INFO FLW-0920] eco after fast: setup 173.5 ps (0 failing), hold -14.8 ps (23 failing), ...
   [INFO FLW-0930] eco: hold Vt round 1, 51 of 77 cells slowed, hold -3.8 ps
   [INFO FLW-0937] eco: eco_clkbuf_0 to BUFx12_ASAP7_75t_SL, hold -3.1 ps

Its power runs (``make power-run-workload``, ``-idle`` and ``-quarter`` on
its final database) and the power-ratio report::

   $ python3 scripts/power_ratios.py signoff-power-{workload,idle,quarter}/report.json
   full_load_cell_power_mw 31.8292
   pass idle_power_pct 14.17 (limit 15)
   pass quarter_power_pct 31.85 (limit 40)

.. list-table::
   :header-rows: 1

   * - standard-cell power at TT (mW)
     - rel-24h
     - rel-29c
   * - full load
     - 32.87
     - 31.83
   * - idle
     - 5.07 (15.41%)
     - 4.51 (14.17%)
   * - quarter load
     - 10.79 (32.83%)
     - 10.14 (31.85%)

So the two steps mend the idle ratio by 1.24 points, as estimated, but
their layout misses routing and timing. Sign-off of that database
(``make signoff-run``, not a record) gave SIGNOFF FAIL with 26 checks
passed (drc, lvs, equiv, clocks, gatesim 24 of 24 and ir among them)::

   FAIL  slack        39 of 42 items passed
         fail setup/func/SS: -0.008737 ns, u_lane_1/g_bit[6].s6_byte[3]$_SDFF_PP0_/QN to u_record/re_bin2_q[15]$_DFF_P_/D; 2 of 20253 endpoints miss
         fail hold/func/FF: -0.003081 ns, u_lane_1/g_dim[0].s3_level[1]$_DFF_P_/QN to u_lane_1/g_bit[2].g_magnitude.g_wide.s4_p_far$_DFF_P_/D; 3 of 20251 endpoints miss
   FAIL  routing      5 of 7 items passed
         fail rules/Corner_Spacing/M2: 3 ... net12188 and u_update/_01361_ at 106.263 123.021 um, ...
         fail rules/Corner_Spacing/M3: 2 ... clknet_3_2__leaf_core_clk and u_update/net10500 at 106.407 114.615 um, ...

The buffer step's budgets used the routed wires of the old buffers' nets,
and the new wires of 129 clock nets moved the clocks further; the budget
needs a margin for that, or the clock step's routing must come before the
last timing repair.

Since the steps' routing did not converge, ``DMAP_ECO_IDLE_POWER`` (0 by
default) then kept them out of the flow (2881660), which built rel-24h's
layout again, and the miss stood in ``tb/pending``.

The buffers at the tree stage (row rel-30a)
-------------------------------------------

Second attempt: the buffer step moves to the tree stage's hook
(``flow/post_cts.tcl``, 50ffed7), after the leaf splits and the cfg_clk
delay chain and ahead of every repair, so that the repairs, global and
detailed routing take the new buffers as they find them and no ECO
reroutes a clock net. Slack before the repairs says little (worst setup
near -200 ps there), so each clock below a resized buffer may move by
5 ps either way, and the slew at its loads stays within 45 ps on
placement estimates. The leakage swap stays in the ECO stage, since a
flavour keeps the cell's layout. ``DMAP_IDLE_POWER`` (``flow/config.mk``)
is ``tree`` by default; ``eco`` gives the steps of rel-29c.

A trial of the step on rel-24h's tree database (``4_cts.odb``, placement
estimates) first resized 5 of 102 buffers and put setup from -10.3 to
-26.0 ps: after ``replace_cell`` the buffer's nets had no parasitics until
the resizer's next estimate, so the timer read bare pins, and the clocks
below a buffer arrived 40 to 60 ps early at any size (``clkbuf_leaf_9``:
-58.7 ps as read, -2.7 ps with its nets estimated again, the same as after
a full ``estimate_parasitics``). The step now estimates both nets of a
swapped buffer again (``est::estimate_parasitic_net``); the trial then
resized 99 of 102, and that database's worst setup went from -10.3 to
-10.1 ps and its worst hold from -52.7 to -56.4 ps on the estimates. On
rel-24h's final database with its own activity and TT parasitics, those
99 sizes took idle standard-cell power from 5.06 to 4.69 mW and full load
from 32.44 to 32.06 mW (estimate by ``sta::instance_power``).

The run: ``make signoff SIGNOFF_FLAGS=--record FLOW_CORES=8`` in a clean
clone of 1d551a3 (its tree stage from 50ffed7, which differs in one error
message's number) on a copy of rel-24h's build with every result from the
tree stage on removed, so synthesis, floorplan and placement are
rel-24h's (d883bee's RTL, main's), not run again. From the log::

   [INFO FLW-0939] cts: 102 of 102 clock buffers over gates resized, hold -51.2 ps, setup -198.0 ps
   [INFO FLW-0917] cts: mean arrival at the slow corner, registers 391.0 ps, macros 390.0 ps
   worst slack max -11.27            (tree stage, after its repairs)
   global route: 0 overflow; repair to -18.2 ps, 23 endpoints
   detailed route: 32,551, 4,224, 2,811, 70, 10, 10, then 0 violations
   [INFO FLW-0920] eco as routed slow: setup -1.3 ps (1 failing), hold 6.8 ps (0 failing), ...
   [INFO FLW-0920] eco as routed fast: setup 176.8 ps (0 failing), hold -1.9 ps (2 failing), ...
   [INFO FLW-0929] eco: Vt round 1, 50 cells swapped, setup 6.9 ps
   [INFO FLW-0938] eco: leakage tier 100 ps, 13709 cells to LVT, 228 back, setup 6.9 ps, hold 3.3 ps
   [INFO FLW-0938] eco: leakage tier 50 ps, 3324 cells to LVT, 2111 back, setup 6.9 ps, hold 3.3 ps
   [INFO FLW-0938] eco: leakage tier 25 ps, 914 cells to LVT, 6326 back, setup 6.9 ps, hold 3.3 ps
   [INFO FLW-0922] eco: 3 cells added, 18001 resized, 0 moved, 0 removed, 6 nets to reroute
   [eco_route] 9 nets rerouted, 0 routing violations, 0 unrouted, 0 design-rule markers on them after 1 rounds of blockages
   [INFO FLW-0930] eco: hold Vt round 1, 12 of 13 cells slowed, hold 2.2 ps

The six nets are the clock-slew split of 16 register clock pins on three
leaf nets of the descriptor unit (three buffers, as in rel-24h); round 0
of their routing found four corner-spacing markers, released three small
neighbours and made one blockage, and round 1 left none. Stage times (s):
tree 957, global route 1,007, detailed route 6,634 (32.9 GB peak), ECO
stage 898, final report 277.

Sign-off: SIGNOFF PASS, 27 checks passed (lock, frozen, antenna,
rebuilt, levels, faults and record not applicable); ``runs/signoff.csv``
is its record. Setup +6.9 ps at SS (``u_update/scan_word_index[2]`` to
``scan_bin1[15]``), +147.6 TT, +209.5 FF; hold +3.3 ps at FF
(``u_record/beat_layer[2]`` to ``header_word[97]``), +9.4 TT, +15.8 SS;
clock-pin slew 55.4 ps at TT; static drop 1.19% VDD, 1.22% VSS; routing,
DRC and LVS pass; gatesim 24 of 24. The project's scripts in the same
``make signoff`` all passed: scan shift 16 of 16 chains, four-state check
11 of 11, final figures (SLVT 8.1% of 100,515 standard cells, utilization
59.6%), clock report, spare report, and the power reports::

   $ python3 scripts/power_ratios.py --reports build/views/power signoff-power-{workload,idle,quarter}/report.json
   full_load_cell_power_mw 31.7463
   pass idle_power_pct 13.98 (limit 15)
   pass quarter_power_pct 31.72 (limit 40)

.. list-table::
   :header-rows: 1

   * - standard-cell power at TT (mW)
     - rel-24h
     - rel-30a
   * - full load
     - 32.87
     - 31.75
   * - idle
     - 5.07 (15.41%)
     - 4.44 (13.98%)
   * - quarter load
     - 10.79 (32.83%)
     - 10.07 (31.72%)
   * - clock power in idle (sign-off's figure, macros' clock pins included)
     - 3.23
     - 2.87
   * - leakage in idle (sign-off's figure, macros included)
     - 1.53
     - 1.26

The power-ratio report fails on rel-24h's runs and passes on rel-30a's.
The clock report of rel-30a counts 34 BUFx4f, 19 BUFx6f, 19 BUFx2, 18
BUFx3, 14 BUFx10, 5 BUFx4, 3 BUFx5 and 3 BUFx8 in the tree besides 1,480
BUFx12, and 328 hold buffers (250 on input ports, 74 scan shift, 4
functional).
