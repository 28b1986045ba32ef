Slew after routing
==================

Release 1.1's routed database (run "Release 1.1 run", commit 07b6475) had
35 pins over the Liberty slew limit of 320 ps at the slow corner and 56 at
the fast one, on the ECO stage's extraction. They sent the ECO stage into
its buffer repair and an incremental route of the whole block. This run
read where they came from and tried a fix on the tree stage.

Which nets
----------

``report_check_types -max_slew`` on ``5_2_route.odb`` with
``5_2_eco.spef``, slow corner: three nets.

- The test enable of ``u_desc/g_cg_stage[1].u_cg`` and its copies (four
  pins at 388 to 393 ps). Placement's repair had buffered the scan enable
  with the clock gate beside its driver (a BUFx24 at x = 188 um). The tree
  stage's hook then moved the gate and placed its copies at their register
  groups, at x = 22 to 45 um, so the net grew to 170 by 83 um with no
  repair until global route. Its placement estimate was 434 ps after the
  tree stage and 343 ps after global route's repair, which did not see it
  (the global-route estimate read it under 288 ps).
- A BUFx24 on the scan enable with 95 loads in the statistics unit, and a
  BUFx10 with 86 loads on a select of the same unit: 320.6 to 327.9 ps
  routed, about 150 ps on the placement estimate.

The same hook's chain re-order removed 15 buffers of the old order, and
the stage's repair report then found 14 to 16 slew and one capacitance
miss before timing repair: nets that the hooks had made and nothing had
repaired before global route.

Routed against estimate, by fanout
----------------------------------

``make slew-compare`` (``scripts/slew_compare.tcl``) gives the worst load
slew of every signal net of 8 loads or more, routed (the ECO stage's
extraction) against the placement estimate of the same netlist, slow
corner, on the same database:

.. code-block:: text

   loads      nets  routed/estimate median  95%   max   worst routed ps
   8-15       2443                   1.03  1.12  4.11      233.5
   16-23       896                   1.06  1.18  2.06      392.9
   24-31       337                   1.09  1.29  2.82      209.3
   32-47       334                   1.14  1.45  3.96      226.4
   48-63       132                   1.27  1.67  1.87      282.1
   64-          60                   1.35  2.06  2.13      327.9

Wire capacitance agrees (30.0 routed against 27.3 fF estimated on the
86-load net, 14.3 against 16.2 on the 95-load one); the difference is in
the resistance that the routed nets put between the driver and the far
loads. At 64 loads and more the estimate is not good enough to repair
slew by. Below 64 loads the worst routed net came to 282 ps, apart from
the 16-23 row's net of 393 ps, which is the test enable above.

Fix
---

In the tree stage's hook, after the hooks' own moves and before timing
repair: a fanout limit of the flow's own (``set_max_fanout``, not a
sign-off limit, so the ECO stage reports it but does not repair by it)
and ``repair_design``. The limit stays in the stage's SDC and so holds for
global route's repair too.

Trial of the tree stage on release 1.1's placement, 6 threads:

.. code-block:: text

   limit 32: Found 14 slew violations, 479 fanout violations, 1 capacitance
             Inserted 755 buffers in 491 nets; setup then -330.5 ps, 3,574 endpoints failing
   limit 48: Found 15 slew violations, 187 fanout violations, 1 capacitance
             Inserted 359 buffers in 200 nets; setup then 1,600 endpoints failing,
             still -109.4 ps on a clock gate's test enable after 61 moves (stopped)
   limit 64: Found 16 slew violations, 55 fanout violations, 1 capacitance
             Inserted 155 buffers in 70 nets; setup then 564 endpoints failing,
             repaired to +10.1 ps with 71 buffers (72 before the change)

A limit of 32 or 48 buffered the scan enable's and the selects' trees so
deep that timing repair could not recover them: the worst endpoints were
clock gates' test enables, timed in the flow from the scan enable port's
400 ps input delay (sign-off holds the scan enable constant in both modes
and does not time these paths). 64 is in the flow
(``DMAP_MAX_FANOUT``). Hold repair in the trial inserted 346 buffers, as
before the change.
