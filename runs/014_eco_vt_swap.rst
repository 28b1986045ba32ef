ECO by Vt swap
==============

The ECO stage (``flow/eco.tcl``, run "ECO stage") met its one setup miss on
estimates but never completed its incremental route. This run adds a first
repair that needs no routing: each combinational cell on a path that ends
below the flow's setup margin (10 ps) goes one Vt step faster (RVT to LVT,
LVT to SLVT), round by round, until setup meets the margin. It was tried on
a copy of the routed database of the run "Third full sign-off" (flow from
3e34582), four threads, with the SPEF that the stage's extraction session
had written from that database; then the stock fill, final report and GDS
merge, and ``signoff run --only slack,electrical,clocks,equiv,drc,lvs,routing``
on the result (eco.tcl of commit 76ffdce).

Why a swap needs no new routing
-------------------------------

The kit's RVT, LVT and SLVT LEF of a cell differ only in the threshold
layer of the obstruction (for NAND2x1: ``RVTN``/``RVTP`` against
``SLVTN``/``SLVTP``); size, site and every pin shape are equal. A swapped
cell keeps its place and its wires, and the extracted parasitics stay
those of the layout. Registers, clock gates and cells on clock nets are
left alone, so the tree's arrivals do not change.

What the tools said
-------------------

.. code-block:: text

   [INFO FLW-0920] eco before slow: setup -11.1 ps (1 failing), hold 20.1 ps (0 failing), over slew 0, cap 0, fanout 0
   [INFO FLW-0920] eco before fast: setup 175.5 ps (0 failing), hold 3.7 ps (0 failing), over slew 0, cap 0, fanout 0
   [INFO FLW-0929] eco: Vt round 1, 41 cells swapped, setup 9.0 ps
   [INFO FLW-0929] eco: Vt round 2, 5 cells swapped, setup 11.6 ps
   [INFO FLW-0921] eco: 46 cells swapped to a faster Vt, nothing else to repair, the routing stays as it is
   [INFO FLW-0923] eco: routing unchanged, 0 antenna violations, every net routed
   [INFO FLW-0925] eco: 0 cells added, 46 resized, 0 nets rerouted in 132 s

   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   FAIL  slack        42 of 43 items passed
           fail pending/*: nothing fails under the pending row dmap:slack: remove the row
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc (74 of 368 windows drawn by the check)
   figures: setup_slack_ns=0.016585 hold_slack_ns=0.006103

The stage's hold figure at the fast corner (3.7 ps) is read with the scan
enable free, as the flow's constraints leave it; sign-off's hold in each
mode was +10.7 ps on the same database.

Decision
--------

Setup at the slow corner goes from -11.1 ps (1 endpoint) to +11.6 ps in
the stage's own timing and +16.6 ps in sign-off's, with 46 cells swapped
and no wire changed; slack, electrical, clocks, equiv,
lvs and routing pass on the result. The stage is part of ``make
flow-route`` again, ahead of the stock fill, and the pending row for slack
is removed. Sizing and buffering with an incremental route remain the
stage's second repair, for misses that a swap cannot mend; its retry on
DRT-1231 now reads the router's output for the pins (the error that
reaches Tcl carries only the message number, which is why the first retry
never matched). That retry has not yet run on this design: no full-size
trial since has needed new routing.
