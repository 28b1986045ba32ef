Hold margins by class
=====================

Release 1.0 carried 4,994 hold buffers. This run measured how far the
hold slack that the clock tree stage repairs against (placement
parasitics) lies from sign-off's on the routed database, per endpoint and
by class, found the cause of each group of buffers, and tried the fixes
on the clock tree and global route stages of a copy of the release's
placement (commit 561043b for the placement, the changed hook scripts for
the stages after it).

Estimate against sign-off
-------------------------

``scripts/hold_slack.tcl`` writes every endpoint's worst hold slack, its
class and its clock skew, one corner and one mode a session, as sign-off
times them. It ran on the release's ``4_cts.odb`` with the tree stage's
placement estimate and on ``6_final.odb`` with sign-off's own fast-corner
SPEF; the second listing agrees with sign-off's per-endpoint figures within
1.8 ps. ``scripts/hold_compare.tcl`` then gives sign-off minus estimate by
class, here over the endpoints whose estimate lay below 35 ps (the others
cannot come near zero), fast corner, func mode:

.. code-block:: text

   class         endpoints    mean     min      1%      5%     95%     max  buffered    est<20
   functional      1862    0.56   -8.01   -3.68   -1.46    5.17   16.83       271         3
   input            224   -0.37  -14.71  -12.92   -5.79    3.69   15.25       210         1
   macro            425    6.41  -15.83   -9.54   -4.77   13.77   28.03       168         2
   output            15   -2.08   -2.71   -2.71   -2.71   -1.44   -1.44         0         0
   shift_across     815    0.10   -8.84   -5.09   -1.86    2.19   15.93       494         0
   shift_leaf      7165    0.02   -9.20   -2.01   -0.99    1.10   15.58      3395         3

Shift mode gives the same figures for every class. Register-to-register
paths, scan shift within one leaf or across leaves and functional, lose at
most 5 ps in 99% of endpoints. Paths from input ports lose up to 13 ps and
those to the macros up to 10 ps (worst 14.7 and 15.8 ps), because their
nets are long and the estimate misjudges their wire.

The repair margin of 20 ps therefore buffered thousands of paths that would
have passed: 3,395 same-leaf shift endpoints sat behind a hold buffer,
where the routed slack of such a path is about 20 ps before any repair.

Where the buffers were
----------------------

The release's clock report counted buffers only through other hold
buffers, so buffers ahead of a repair buffer counted as functional. Traced
through every buffer (the clock report now does so), the 4,994 were:

.. list-table::
   :header-rows: 1

   * - group
     - buffers
     - cause
   * - scan shift (Q to SI)
     - 4,263
     - the 20 ps margin over paths with about 20 ps of slack, and hops
       between leaves whose capture clock is later than the launch clock
   * - ``det_data`` into the input unit's first stage
     - 431
     - input port, see below
   * - ``hd_data``, ``hd_tag`` into the statistics unit's capture registers
     - 99
     - input port
   * - AXI4-Lite write and read requests into the register file
     - 69
     - input port
   * - other functional
     - 132
     - register paths below 20 ps

An input's hold check compares the data, launched at the reference
register's clock arrival (early, derated by 0.95) plus a minimum delay of
0, with the capture register's clock (late, derated by 1.05), so the
check carries 5% of the whole insertion delay on each side with no common
path credit: 24 to 40 ps of skew at the fast corner, plus the 8 ps
uncertainty. ``hd_data`` lands on registers clocked about 10 ps after the
mean, which gives its 40 ps. Neither the derate nor the minimum delay may
change, and the port registers must stay within the clocks check, so these
paths need their delay. What changes is the cell that gives it: one of the
kit's delay cells (HB4xp67, about 33 ps at the fast corner) in place of
three or four BUFx2. The platform bars every ``*xp*`` cell, the delay
cells with them, so the hold repair lifts the bar on HB1xp67 to HB4xp67
for itself alone.

No hold buffer sat on a macro path: the macro endpoints listed as buffered
above share a buffer with a shift path from the same register.

Fixes
-----

- Hold margins by class (``flow/hold_repair.tcl``, from the tree stage's
  hook): register-to-register paths to 5 ps (``HOLD_SLACK_MARGIN``), then
  the endpoints of paths from input ports or to and from the macros to
  15 ps (``DMAP_PORT_HOLD_MARGIN``), endpoint by endpoint. Each repair
  runs first with the delay cells and buffers, then with buffers alone for
  what the delay cells could not mend within the setup margin. The global
  route stage repairs to 5 ps with buffers.
- Scan chains walk the branches of each clock net from the latest arrival
  to the earliest (fast corner), so a chain that leaves one branch for the
  next is captured no later than it was launched.
- The ECO stage repairs hold on extracted parasitics to 3 ps: first by a
  slower Vt flavour of the launching register or a data cell, where setup
  keeps its margin, then by delay cells and buffers with an incremental
  route.

A first version set the exceptions for the second repair with
``set_false_path -hold`` over all register pairs; removing them again took
the session's memory until it was killed, so the second repair goes
endpoint by endpoint instead.

Trial
-----

The release's ``3_place.odb`` through the tree stage (404 s against 693)
and global route, eight threads:

.. code-block:: text

   [INFO RSZ-0046] Found 528 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 346 hold buffers.
   [INFO FLW-0941] hold: 191 port and macro endpoints repaired to 15.0 ps, worst hold -3.9 ps
   hold buffers 243: input 230 functional 9 scan 4

Scan shift went from 4,263 buffers to 4, the input ports from 599 to 230
cells. The worst hold after the tree, -3.9 ps, lay on the counter bank's
write-mask inputs, driven by one register each through a long net, whose
setup slack could not take a delay cell; buffers alone now take those
(the second round above). Global route: no overflow, 91,278 nets routed
against 96,515 in the release, 20.9% of the routing resource used.

ECO stage on the release database
---------------------------------

The new ECO stage ran twice on a copy of the release's ``5_2_route.odb``
(six threads), with the hold target raised above the release's worst hold
so that the hold repair had work to do.

With a target of 8 ps, the delay chain took cfg_clk from 29.0 ps late to
0.0 ps at the slow corner by 9 of its 15 buffers in SLVT, the setup swap
did what it did in the release (46 cells, +11.2 ps), and one launching
register in RVT took the worst hold from 5.9 to 9.4 ps. Nothing needed new
wires, and the stage took 144 s:

.. code-block:: text

   [INFO FLW-0931] eco: cfg_clk mean arrival +29.0 ps from core_clk at the slow corner, -0.0 ps after 9 of 15 delay buffers changed flavour
   [INFO FLW-0930] eco: hold Vt round 1, 1 of 1 cells slowed, hold 9.4 ps
   [INFO FLW-0925] eco: 0 cells added, 56 resized, 0 nets rerouted in 144 s

With a target of 15 ps the hold swap slowed 7 cells, one of them an RVT
XOR whose slow-corner Liberty lacks arcs that the fast one has (STA-1111
at every two-corner session), and the design's worst setup then read
-1,172 ps. The swap now keeps a change only where the cell stays timed and
the design's worst setup does not fall. The second repair then added two
delay cells and rerouted four nets. Its incremental detailed route went
over the whole block: the first pass took about 30 minutes and 32 GB and
ended with 1,276 violations, and the second pass was at 40% with 1,503
when the kernel killed the session for memory, because the release run's
own detailed route had started beside it. The second repair has therefore
still not completed on this design.

Since a pass of that route costs half an hour and most of the machine, the
stage now adds buffers and reroutes only where an endpoint still fails
after the Vt swap, and leaves endpoints inside the 3 ps target to the swap
alone.
