Release 1.1 run
===============

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
07b6475, in an empty build folder, eight threads. The checkout was brought
to 4650b9a before detailed routing ended and to 71ba4a2 after the first ECO
attempt; both change only the ECO stage and documents, so the stages up to
detailed routing are those of 07b6475.

Stage times
-----------

From the flow's own log summary (seconds), against the release 1.0 run:

=============== ========= =========
stage           1.0       1.1
=============== ========= =========
synthesis       328       292
floorplan       87        73
placement       499       474
clock tree      693       448
global route    707       444
detailed route  6,571     5,006
=============== ========= =========

Detailed routing peaked at 30.7 GB and went 29,383, 3,532 and so on to no
violations, the course of release 1.0 (28,887, 3,448, ... 0).

Tree and global route
---------------------

The tree stage repeated the trial of the run "Hold margins by class"
(same placement, same tree), with the second round of buffers that the
trial lacked:

.. code-block:: text

   [INFO RSZ-0046] Found 528 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 346 hold buffers.
   [INFO FLW-0941] hold: delay cells and buffers, 191 port and macro endpoints repaired to 15.0 ps, worst hold -3.9 ps
   [INFO FLW-0941] hold: buffers, 42 port and macro endpoints repaired to 15.0 ps, worst hold 5.0 ps

Global route: no overflow, 91,284 nets; its repair met setup at +10.0 ps
on estimates and added 5 hold buffers. The routed database holds 244 hold
cells (243 HB4xp67, 1 BUFx2): 230 on input ports (``det_data`` 126,
``hd_data`` 52, AXI4-Lite 36, ``hd_tag`` 4, ``scan_in`` 5 of them by
the tracing), 9 functional, 5 on scan shift.

First ECO attempt
-----------------

.. code-block:: text

   [INFO FLW-0920] eco as routed slow: setup -8.6 ps (1 failing), hold -0.4 ps (1 failing), over slew 35, cap 0, fanout 0
   [INFO FLW-0920] eco as routed fast: setup 171.7 ps (0 failing), hold 2.9 ps (0 failing), over slew 56, cap 0, fanout 0
   [INFO FLW-0931] eco: cfg_clk mean arrival +29.5 ps from core_clk at the slow corner, +1.0 ps after 9 of 15 delay buffers changed flavour
   [INFO FLW-0920] eco before slow: setup -8.6 ps (1 failing), hold 0.8 ps (0 failing), over slew 35, cap 0, fanout 0
   [INFO FLW-0922] eco: 11 cells added, 9 resized, 0 moved, 0 removed, 19 nets to reroute
   [INFO DRT-0199]   Number of violations = 1737.
   [INFO DRT-0199]   Number of violations = 1490.
   [ERROR DRT-1231] Pin u_lane_1/g_dim\[0\].s3_product\[8\]$_DFF_P_/D does not have access point
   Error: eco.tcl, 568 DRT-1231 on u_lane_1/g_dim\[0\].s3_product\[8\]$_DFF_P_/D, which has no net

The slew misses lie on the scan enable's fanout: four copies of the
descriptor unit's stage-1 clock gate (SE at 393 ps against the Liberty
limit of 320 ps) and the statistics unit's scan-enabled registers (up to
328 ps). OpenSTA reports them with scan_en held constant too, so sign-off's
electrical check would see them. In release 1.0 the hold buffers on the
scan enable's paths had split those nets; with the lower margin they are
gone, and the repair at global route judged the nets on its estimates. The
stage's second repair therefore ran for the first time in a release: its
incremental route went over the whole block, took about 25 minutes a
pass, and at the start of the third pass stopped on the same pin as in the
run "ECO stage". The retry then looked the pin up with its escapes
stripped, which the database does not do, so it stopped too. The retry now
tries the router's own name first; the attempt was made again from the
extraction.

Second ECO attempt
------------------

From the same extraction, with the retry fixed (commit 71ba4a2), the stage
took the same course: the chain's Vt change left cfg_clk +0.4 ps from
core_clk, and the incremental route went 1,737 and 1,490 violations after
its first two passes, as before. In the third pass the router reported
DRT-1231 on the same pin again at 60% and carried on (1,485 violations at
70%, 33.6 GB). A retry, if the pass ends in the error, destroys that net's
wires and starts the route again from its first pass, about 50 minutes
more, so the attempt could not end within this working session and was
stopped with it.

State
-----

Not finished: the run has no sign-off result, so release 1.1 is not made
and the tag ``release-1.1`` does not exist. Measured so far against release
1.0: hold cells after routing 244 against 4,994, routed nets 91,284 against
96,515, the tree stage 448 s against 693, global route 444 against 707,
detailed route 5,006 against 6,571. Not measured: sign-off slack, the
clocks' mean arrivals at TT on the final database, cells, standard-cell
area and utilization after the ECO stage, and the three power runs.

The slew misses that sent the ECO stage into its route have their cause
before routing and need a fix there, so that the stage can keep to its Vt
swaps: the scan enable's long nets to the clock gates' and registers' SE
pins were judged on global-route estimates, and the lower hold margin no
longer puts buffers on them.
