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
