Release 1.1
===========

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
872ac8c, in an empty build folder, eight threads: synthesis to GDS with the
ECO stage, the complete sign-off run and the project's own scripts. It took
2 h 43 min. The scan shift of that run failed in the project's own chain
tracer (see below); ``make netsim-scan`` on the same database with the
checkout brought to 14c84ca, whose only change to a script is the tracer's,
passes. The commits between change documents and measurement scripts and
nothing before the views. Then ``signoff run signoff/dmap.toml --release``
and ``make views`` and ``make views-check`` from the same database.

Stage times
-----------

From the flow's own log summary (seconds), against the release 1.0 run:

=============== ========= =========
stage           1.0       1.1
=============== ========= =========
synthesis       328       356
floorplan       87        62
placement       499       402
clock tree      693       535
global route    707       557
detailed route  6,571     5,174
ECO stage       95        225
finish          324       242
=============== ========= =========

1.0's ECO figure is the main session alone (its extraction took about 4
minutes more); 1.1's runs from the routed database's file to the ECO
stage's, extraction included. Detailed routing peaked at 31.7 GB and went
28,679, 3,548 and so on to no violations. The sign-off run took about 25
minutes (mutants 1,157 s), each 20,000-cycle power run about 4 minutes.

Tree and global route
---------------------

.. code-block:: text

   [INFO FLW-0913] cts: 15 delay buffers on cfg_clk, mean arrival 384.6 ps against 387.1 for core_clk
   repair_design: Found 16 slew violations, 55 fanout violations, 1 capacitance violations.
                  Inserted 155 buffers in 70 nets.
   repair_timing -setup: 564 endpoints, final +10.1 ps, 71 buffers
   [INFO RSZ-0032] Inserted 346 hold buffers.
   [INFO FLW-0941] hold: delay cells and buffers, 191 port and macro endpoints repaired to 15.0 ps, worst hold -3.9 ps
   [INFO FLW-0941] hold: buffers, 42 port and macro endpoints repaired to 15.0 ps, worst hold 5.0 ps

Global route: no overflow; its repair found 15 slew misses on its own
estimates (26 buffers in 14 nets), met setup at +10.0 ps and added 5 hold
buffers.

ECO stage
---------

.. code-block:: text

   [INFO FLW-0920] eco as routed slow: setup 2.5 ps (0 failing), hold 1.8 ps (0 failing), over slew 0, cap 0, fanout 0
   [INFO FLW-0920] eco as routed fast: setup 182.5 ps (0 failing), hold -3.3 ps (2 failing), over slew 0, cap 0, fanout 0
   [INFO FLW-0931] eco: cfg_clk mean arrival +30.3 ps from core_clk at the slow corner, +0.9 ps after 10 of 15 delay buffers changed flavour
   [INFO FLW-0920] eco before fast: setup 180.7 ps (0 failing), hold -1.5 ps (1 failing), over slew 0, cap 0, fanout 0
   [INFO FLW-0930] eco: hold Vt round 1, 4 of 4 cells slowed, hold 3.4 ps
   [INFO FLW-0921] eco: 14 cells changed Vt flavour, nothing else to repair, the routing stays as it is
   [INFO FLW-0925] eco: 0 cells added, 14 resized, 0 nets rerouted in 147 s

The routed database had no slew miss (run "Slew after routing" for the
cause of the 35 in the previous attempt), so the stage needed neither
buffers nor an incremental route. Setup was not repaired: no endpoint
failed, and the stage's Vt swap for setup starts only at a failing one;
the worst stayed at +2.5 ps.

Sign-off
--------

.. code-block:: text

   PASS  slack        42 of 42 items passed
         setup/func/SS  0.002464 ns, u_update/layer[1]$_SDFFE_PP0P_/QN to u_update/partial[12]$_DFFE_PP_/D
         hold/func/FF   0.003667 ns, det_data[86] to u_input/s0_desc[86]$_DFF_P_/D
         hold/func/SS   0.017413 ns, scan_in[12] to u_lane_3/g_bit[4].s5_high[14]$_DFF_P_/SI
         hold/func/TT   0.010145 ns, det_data[86] to u_input/s0_desc[86]$_DFF_P_/D
         setup/shift/SS 5.6685 ns
   PASS  clocks       16 of 16 items passed   (slew 55.8 ps at TT)
   PASS  ir           2 of 2 items passed     (VDD 1.193%, VSS 1.219%, at counter bank 2)
   PASS  drc          3 of 3 items passed     (the deck on 74 of 368 windows)
   PASS  mutants      2 of 2 items passed     (90% of 30, 95% of 20)
   SIGNOFF PASS dmap: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The project's scripts on ``6_final.odb``:

.. code-block:: text

   11 control outputs known after reset: PASS
   PASS slvt share: 29.5% of 91264 standard cells (limit 35%)
   PASS core utilization: 56.1%, 12263 um2 of standard cells and 6554 um2 of macros in a 33561 um2 core
   PASS core_clk port registers: largest deviation 33.8 ps (limit 50 ps)
   PASS cfg_clk port registers: largest deviation 3.4 ps (limit 100 ps)
   hold buffers: 244, scan shift (Q to SI) 5, input ports 230, macro inputs 0, other functional 9
   hold buffer cells: HB4xp67_ASAP7_75t_R 243 BUFx2_ASAP7_75t_R 1
   full_load_cell_power_mw 31.7060
   pass idle_power_pct 14.30 (limit 15)
   pass quarter_power_pct 32.12 (limit 40)

Clock arrivals (``make clock-report``, mean register insertion on sign-off's
parasitics; release 1.0 from the same script on its final database):

======== ================ ================ ==================
corner   core_clk ps      cfg_clk ps       cfg minus core ps
         1.0 / 1.1        1.0 / 1.1        1.0 / 1.1
======== ================ ================ ==================
SS       347.6 / 348.0    376.5 / 349.0    +28.9 / +1.0
TT       251.4 / 251.7    272.0 / 255.8    +20.6 / +4.1
FF       197.4 / 197.6    211.0 / 202.7    +13.6 / +5.1
======== ================ ================ ==================

Paths between the clocks, worst slack (ps), 1.0 / 1.1:

============= ===================== ===================== ===================== =====================
corner        core to cfg setup     core to cfg hold      cfg to core setup     cfg to core hold
============= ===================== ===================== ===================== =====================
SS            252.6 / 221.1         92.2 / 131.1          367.5 / 390.3         125.8 / 95.9
TT            433.9 / 410.0         69.9 / 93.0           557.2 / 569.1         86.3 / 67.8
FF            -- / 517.8            -- / 66.4             -- / 663.3            -- / 49.0
============= ===================== ===================== ===================== =====================

(1.0's fast corner was not run with this script.)

Scan shift
----------

The first ``make netsim-scan`` failed: the tracer
(``scripts/scan_chains.py``) followed buffers and inverters only, and five
scan inputs now reach their chains through an HB4xp67 delay cell, so it
found 5,433 flops off the chains and gave the shift test wrong lengths.
With the kit's delay cells followed (14c84ca), all 16 chains (8,764 flops)
trace and shift: PASS on the same netlist.

Hold by class
-------------

Sign-off minus the tree stage's estimate, fast corner, func mode, over
endpoints whose estimate lay below 35 ps (``make hold-slack`` on
``4_cts.odb`` and on ``6_final.odb`` with sign-off's FF SPEF,
``scripts/hold_compare.tcl``):

.. code-block:: text

   class         endpoints    mean     min      1%      5%     95%     max  buffered    est<20
   functional      1835    0.47   -6.34   -3.17   -1.72    3.81   11.78         0       413
   input            117   -0.93  -20.01  -14.61  -10.36    3.25   11.04        88        36
   macro            323   14.39   -8.69   -7.77   -2.95   27.91   48.59        27        37
   output            15   -2.37   -3.53   -3.53   -3.53   -1.57   -1.57         0         0
   shift_across     821    0.04  -15.66   -4.44   -2.30    2.17   11.78         0       374
   shift_leaf      7379   -0.07   -9.17   -1.99   -0.97    0.99   19.01         0      3540

The 1% figures are those of release 1.0 within 1.7 ps (run "Hold margins
by class"). The worst input endpoint lost 20.0 ps, 5 ps more than the
port margin of 15 ps; the worst hold at sign-off, +3.7 ps at FF, is an
input endpoint too (``det_data[86]``). The margin of the input class is
the thinnest of the block.

Release run and views
---------------------

``signoff run signoff/dmap.toml --release --out build/signoff-release -j 8``
on the same database, 17 min 55 s:

.. code-block:: text

   PASS  record       18 of 18 items passed
   SIGNOFF PASS dmap: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``make views``, then ``make views-check``: every item passes.

.. code-block:: text

   PASS slack func slow setup: 0.0025 ns, sign-off 0.0025 ns, +0.0 ps apart (at most 5)
   PASS slack func slow hold: 0.0178 ns, sign-off 0.0174 ns, +0.4 ps apart (at most 5)
   PASS slack func fast setup: 0.2016 ns, sign-off 0.2016 ns, -0.0 ps apart (at most 5)
   PASS slack func fast hold: 0.0034 ns, sign-off 0.0037 ns, -0.3 ps apart (at most 5)
   PASS slack shift slow setup: 5.6686 ns, sign-off 5.6685 ns, +0.1 ps apart (at most 5)
   PASS slack shift fast hold: 0.0034 ns, sign-off 0.0037 ns, -0.3 ps apart (at most 5)
   PASS pins netlist in lef: 580 of 580 found
   PASS gds size: bounding box 227.61 x 151.74 um at (0, 0), LEF 227.61 x 151.74 um, 0 um apart

``make views-check-demo`` saw each spoiled view fail (a LEF without
``det_data[0]``, a GDS at twice its size, a sign-off report 10 ps short,
a missing report).

Power
-----

Standard-cell power (TT, 20,000-cycle runs): full load 31.71 mW, idle
4.54 mW (14.30%, limit 15%, margin 0.70 points), quarter load 10.19 mW
(32.12%, limit 40%, margin 7.88 points). Release 1.0: 32.11 mW, 14.13%,
31.99%. Release 1.0's per-instance power report put its 5,730 instances named
``hold*`` (the repair's buffers, the 4,994 of the clock report among them)
at 0.54 mW at full load and 0.01 mW at idle, so their removal moved the
idle share by about 0.2 points; idle is mostly the clock tree (2.42 mW)
and the registers (1.33 mW) there.

The ECO stage's second repair
-----------------------------

Release 1.1 did not need the ECO stage's second repair (buffers and an
incremental route). It ran on the routed database of run "Release 1.1
run" (commit 07b6475, 35 slew misses at SS and 56 at FF), with the ECO
stage of commit 285eb6a (the same as 872ac8c's), eight threads.

- Third attempt (07:12): stopped by the kernel for memory at 30% of its
  first pass, when the release's sign-off run started beside it; it had
  been started with the kernel's kill preference set to itself.
- Fourth attempt (08:10), alone but for the release's ``--release`` run
  and views in its first half hour:

.. code-block:: text

   [INFO FLW-0920] eco as routed slow: setup -8.6 ps (1 failing), hold -0.4 ps (1 failing), over slew 35, cap 0, fanout 0
   [INFO FLW-0931] eco: cfg_clk mean arrival +29.5 ps from core_clk at the slow corner, -1.9 ps after 10 of 15 delay buffers changed flavour
   repair_design: Found 5 slew violations. Inserted 6 buffers in 5 nets.
   repair_timing -setup: 7 endpoints, -8.6 -> +14.0 ps, Inserted 4 buffers.
   [INFO FLW-0922] eco: 11 cells added, 10 resized, 0 moved, 0 removed, 19 nets to reroute
   detailed route pass 1: 1,737 violations (19 min, 34.4 GB peak)
   detailed route pass 2: 1,490 (16 min)
   pass 3, 60%: [ERROR DRT-1231] Pin u_lane_1/g_dim\[0\].s3_product\[8\]$_DFF_P_/D does not have access point
   [WARNING FLW-0927] eco: ... u_lane_1/g_dim\[0\].product\[8\] is routed again
   retry pass 1: 3,222 (19 min); pass 2: 2,975 (17 min)
   retry pass 3, 90%: [ERROR DRT-1231] on u_update/agree\[20\]$_SDFFCE_PP0P_/SI and
                      u_update/log_disagree_third\[1\]$_DFFE_PP_/SE
   [WARNING FLW-0927] ... u_update/_0045_ is routed again; ... net10384 is routed again

It was stopped at 09:52, in its second retry, before it would have ended
within the session. What it shows: the repair itself is small (11 cells,
19 nets), but the router's passes cover the whole block at 16 to 19
minutes and over 30 GB each, start from 1,700 to 3,200 violations though
only 19 nets lost their wires (M1 and M2 spacing about the pins, from
access points chosen anew), and meet DRT-1231 on pins of nets that were
not touched; each retry starts the route again. The second repair
therefore has still not completed on this design.
