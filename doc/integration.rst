DMAP integration
================

DMAP is delivered to chip integration as one hard macro, ``dmap``, of
227.61 x 151.74 um (34,537.5 um2). The SoC carries two instances. The
block's signals route on M2 to M7, and its supply pins are the M9 straps of
its grid. The four record buffers and four counter banks stand along the
north edge, so the north edge has no pins. Ports, registers and ordering
rules are in the DMAP interface and are not repeated here.

Pins
----

Signal pins are 0.024 x 0.24 um rectangles at the die edge, on M4 on the
west and east edges and on M5 on the south edge. Each row below is placed
in the order given, south to north on the west and east edges and west to
east on the south edge, spread evenly between the two positions. Bus bits
run from bit 0 upwards. Positions are pin centres from the block's origin.

===== ================================================ ========= =========
edge  pins, in order                                   from (um) to (um)
===== ================================================ ========= =========
west  ``det_data[0]`` to ``[127]``                     y 3.084   61.260
west  ``det_desc``, ``det_valid``, ``det_ready``       y 61.692  62.604
east  ``llr_data[0]`` to ``[127]``                     y 3.084   62.748
east  ``llr_valid``, ``llr_sog``, ``llr_credit``,      y 63.228  64.620
      ``llr_rec``
east  ``llr_rec_tag[0]`` to ``[3]``                    y 65.100  66.492
east  ``llr_data[128]`` to ``[255]``                   y 66.972  126.684
east  ``hd_valid``, ``hd_ready``, ``hd_last``          y 130.668 131.628
east  ``hd_tag[0]`` to ``[3]``                         y 132.060 133.500
east  ``hd_data[0]`` to ``[31]``                       y 133.980 148.668
south ``axi_awvalid``, ``axi_awready``, ``axi_awaddr`` x 10.572  21.708
south ``axi_wvalid``, ``axi_wready``, ``axi_wdata``,   x 22.572  54.204
      ``axi_wstrb``
south ``axi_bvalid``, ``axi_bready``, ``axi_bresp``    x 55.020  57.612
south ``axi_arvalid``, ``axi_arready``, ``axi_araddr`` x 58.476  69.564
south ``axi_rvalid``, ``axi_rready``, ``axi_rdata``,   x 70.428  100.332
      ``axi_rresp``
south ``core_rst_n``, ``core_clk``, ``cfg_clk``,       x 109.308 118.284
      ``cfg_rst_n``
south ``scan_en``, ``scan_mode``                       x 127.260 129.996
south ``scan_in[i]`` and ``scan_out[i]`` side by side, x 132.684 217.020
      i = 0 to 15
north none
===== ================================================ ========= =========

The clock pins are ``core_clk`` at x = 112.332 um and ``cfg_clk`` at
x = 115.308 um. The west row ends 4 um below the lowest macro edge, so its
upper end follows the macro placement. The LLR pins follow the lanes in
bit order, RE 0 at the south, with the credit return in the middle.

Clocks
------

``core_clk`` (1.0 GHz) and ``cfg_clk`` (500 MHz) must come from one source,
with cfg_clk divided by two at the source and its rising edges aligned with
core_clk's. Paths between the domains are synchronous paths with no
synchronizer (see the DMAP specification, section Clocks). The block is
signed off with both edges aligned at its pins, so any skew between them at
the pins comes out of the slack of those paths. In scan shift both clocks
run at 10 ns.

Each clock has its own tree. The cfg_clk tree is far smaller, so a chain of
BUFx2 cells at the cfg_clk port delays it to the mean core_clk arrival at
the slow corner. The insertion that the block presents on each clock pin is
the mean clock arrival at its registers, given below from the sign-off
report of the run "Release 1.1".

========== ============ ============ ============
clock      slow (ps)    typical (ps) fast (ps)
========== ============ ============ ============
core_clk   348.0        251.7        197.6
cfg_clk    349.0        255.8        202.7
========== ============ ============ ============

The port budgets count from this mean arrival, not from the clock pin. The
top-level tree must therefore be balanced with the block's clock pin taken
as a sink of the insertion above, so that the edge reaches the block's
registers at the same time as the top-level registers that talk to them.
The Liberty views carry the insertion as minimum and maximum clock-tree
path arcs. In the same run the registers on port paths lay within 33.8 ps
of the mean on core_clk (527 registers, limit 50 ps) and within 3.4 ps on
cfg_clk (88 registers, limit 100 ps) at the slow corner. cfg_clk's mean
arrival is 1.0 ps after core_clk's at the slow corner and 4.1 ps at the
typical one: after routing, the ECO stage sets the Vt flavour of the
delay chain's buffers so that the two means agree on extracted parasitics.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are asynchronous and active low. Either
domain can be reset alone, or both together. Each pin passes a two-flop
synchronizer and two plain flops before it reaches the logic, which is
cleared synchronously, so both clocks must run during a reset. A reset
pulse must last at least 8 core_clk cycles (4 cfg_clk cycles). The logic
enters reset 2 or 3 cycles of its clock after the pin falls and leaves it 4
or 5 cycles after the pin rises.

============== ================================ ================================
ports          core domain in reset             cfg domain in reset
============== ================================ ================================
``det_ready``  low, and low after the release   not affected
               until ``CREDIT`` is written
``llr_valid``  low from the first cycle in      not affected
               reset, and beats accepted before
               the reset are lost
``hd_ready``   low, and low after the release   not affected
               for the 64-cycle counter sweep
``axi_*``      accesses to core-domain          ready and valid outputs low
               registers end with SLVERR,       until one cycle after the
               cfg-domain registers answer      release, an access in flight
               as usual                         gets no response
============== ================================ ================================

A core reset also empties the pipeline, frees the record buffers and resets
the tables to factor 1.0 and clip limit 127. A write whose request had
reached the core domain before a cfg reset is performed once. The full
rules are in the DMAP specification, section Resets. In test,
``scan_mode`` selects the raw reset pins in place of the synchronizers.

Port budgets
------------

Each budget is the delay allowed outside the block, counted from the mean
clock arrival at the block's registers (sign-off's ``at_mean_arrival`` in
the block's constraints). The block keeps the rest of the period, less 30 ps
of setup uncertainty. The minimum delay outside is 0 ps on every port, with
8 ps of hold uncertainty. The constraints drive each input by a BUFx2 and
load each output with 3 fF. Every output comes from a flop, and every input
with less than 700 ps inside is captured in a flop near its pin.

================== ========== =========== =========== ==================
ports              clock      outside     inside      inside, less 30 ps
================== ========== =========== =========== ==================
``det_*``          core_clk   400 ps      600 ps      570 ps
``llr_*`` outputs  core_clk   650 ps      350 ps      320 ps
``llr_credit``     core_clk   650 ps      350 ps      320 ps
``hd_*``           core_clk   500 ps      500 ps      470 ps
``axi_*``          cfg_clk    1000 ps     1000 ps     970 ps
``scan_*``         core_clk   40% of the  60% of the
                   (chain 15  period      period
                   cfg_clk)
================== ========== =========== =========== ==================

The decoder samples the LLR bus deep in its bank-select logic on the far
side of the die, with only repeaters in between, so 650 ps of the 1000 ps
cycle go to the outside. The 320 ps left inside cover the output register's
clock to output and the wire to the pin, so lane stage 6 and the output
registers sit within about 20 um of the east edge. ``llr_credit`` has the
same 650 ps outside and is captured in a flop next to its pin before it
reaches the credit count. This adds one cycle of credit latency, which the
decoder's buffer must cover for the block to run at full rate.

In scan shift the scan pins get 4 ns of the 10 ns period outside and the
functional ports keep their budgets. In functional operation ``scan_en``
and ``scan_mode`` must be held low. In the run "Release 1.1" the least
output setup slack was +76.5 ps at the slow corner (``llr_data[8]``) and
the least output hold slack +26.9 ps at the fast corner
(``llr_data[66]``).

LLR link and decoder feedback
-----------------------------

The LLR bus has no ready. A data beat is accepted only with a credit in
hand, and the decoder returns one credit (``llr_credit`` high for one
cycle) for each LLR beat that it takes out of its buffer. After a core
reset the credit count is zero and the link is stopped. Software starts the
link by a ``CREDIT`` write with STOP clear, which loads the count with the
decoder's buffer size, and stops it by a write with STOP set. Credits
returned while the link is stopped are dropped. After a reset of either end
of the link, software writes ``CREDIT`` with STOP set, waits until the
decoder's buffer has drained and eight cycles have passed, and then loads
the buffer size (the DMAP interface, section Register map). A core reset
restarts the tags, so before software loads the credit count after a core
reset, the decoder must have dropped the feedback of every record sent
before the reset.

The decoder returns hard decisions only for a recorded code block whose CRC
passed. They must be the transmitted bits, scrambled as they were sent, so
the decoder reapplies its scrambling sequence to the decoded bits before it
returns them. They follow the order of the LLRs on the bus, decision
32 w + k in ``hd_data[k]`` of beat w. ``hd_tag`` carries the tag that came
with the record's LLRs on ``llr_rec_tag``, and ``hd_last`` marks the final
beat. Feedback for a record whose buffer has been reused is dropped and
counted in ``FB_UNMATCHED``. With four buffers the decoder has about three
slots to return a record.

Supplies and IR drop
--------------------

The supply pins are the M9 straps of the block's grid. They run south to
north over the core, from y = 1.071 to 150.669 um, with VSS and VDD
alternating one every 10.8 um (9.2 um apart).

======== ======= ============ ============ ============================
net      straps  width (um)   pitch (um)   first and last centre x (um)
======== ======= ============ ============ ============================
VSS      11      1.6          21.6         7.02, 223.02
VDD      10      1.6          21.6         17.82, 212.22
======== ======= ============ ============ ============================

The SoC may route over the block on M8 and M9 only in the channels that the
LEF leaves open between the straps.

The specification requires a static drop within 2% of the supply on each
rail (14 mV at 0.70 V), with each record buffer at 1.5 mW, each counter bank
at 0.8 mW and the standard cells at their full-load power at the typical
corner. Sign-off feeds each net at ideal sources over the whole of its M9
pin shapes, so the block's figure holds only where the SoC holds the straps
at the supply. In a hierarchy the drops of the levels add and share the
2%, so the top level must keep its own drop at the straps within what the
block leaves. In the run "Release 1.1" the block's drop was 1.19% on VDD
(8.35 mV) and 1.22% on VSS (8.53 mV), worst beside counter bank 2, within
the limit. Each macro has a grid of its own (M5 and M7 straps joined up to
M8) over its M4 supply pins.

Test
----

Full scan has 16 chains, ``scan_in[i]`` to ``scan_out[i]``, 15 on core_clk
and chain 15 on cfg_clk. ``scan_en`` is the shift enable and the test
enable of every clock gate, and ``scan_mode`` selects the raw reset pins.
The scan flops have only an inverting output, so a chain inverts between
consecutive flops. The chains are stitched in clock-tree order, the core_clk
flops shared equally between chains 0 to 14, and the flow lists each chain
in ``scan_chains.txt`` with its results.

Hand-off views
--------------

``make views`` writes the views into ``build/views`` from the final
database and GDS, with one OpenROAD session for each view and its log in
``build/views/work``. A new run of the flow puts the views out of date, and
make rebuilds those whose inputs have changed.

==================== ============================================================
file                 contents and how it is written
==================== ============================================================
``dmap.gds``         final layout, copied unchanged (the kit has no layout for
                     its fake memories, so their cells are empty)
``dmap.lef``         abstract from ``write_abstract_lef`` with the signal pins,
                     the M9 straps as VDD and VSS pins and obstructions on M1
                     to M9
``dmap_slow.lib``    timing model at SS (0.63 V, 100 C), functional mode
``dmap_typical.lib`` timing model at TT (0.70 V, 25 C), functional mode
``dmap_fast.lib``    timing model at FF (0.77 V, 0 C), functional mode
``dmap.spef``        parasitics extracted by OpenRCX with the kit's rules
``dmap.v``           netlist of every instance, with supply connections
``dmap_nofill.v``    netlist without well taps, fillers and decaps
``dmap_func.sdc``    constraints of functional operation
``dmap_shift.sdc``   constraints of scan shift
==================== ============================================================

The LEF obstructions are the block's shapes on the routing layers, grown
and shrunk back by ten tracks, which closes gaps under 20 tracks and leaves
the channels between the M8 and M9 straps open. Each Liberty view is
written by ``write_timing_model`` with the libraries of its corner alone,
the typical view of the macros, the extracted SPEF and the functional
constraints. It leaves out the input driving cell, so that the SoC's driver
is counted once, gives the die footprint as its ``area``, and gives VDD and
VSS as ``pg_pin`` groups. Scan shift has no Liberty view, so shift timing at
the top level uses the netlist, SPEF and ``dmap_shift.sdc``. The SDC files
resolve every port budget to its reference register clock pin, so they
stand alone without the sign-off procedures, and select on-chip-variation
analysis as sign-off does.
Times are in ps and loads in fF.

``make views-check`` reads the views back with other tools, and fails if
any item fails:

- OpenSTA times the netlist, SPEF and SDC of each mode at the slow and fast
  corners, with slack within 5 ps of sign-off's and every loaded driver
  annotated.
- A parser compares pin names and directions in the LEF, each Liberty view
  and the netlist, the supply pins (M9 in the LEF, ``pg_pin`` in Liberty)
  and the Liberty area against the LEF size.
- KLayout compares the GDS top cell and bounding box with the LEF.

``make views-check-demo`` must see each check fail on a LEF without
``det_data[0]``, a GDS at twice its size and a sign-off report with 10 ps
less setup slack. On the views of the run "Release 1.1" every item passed,
with the OpenSTA slack at most 0.4 ps from sign-off's in both modes at both
corners, and the demonstration saw each spoiled view fail.

The kit's clock gate (ICG) conditions its falling CLK to GCLK arc on
``(ENA) + (!ENA * SE)``. With ``scan_en`` high in shift that condition is
always true, and OpenSTA then disables the rising arc beside it, so the
clocks behind the gates are lost and their paths go untimed. The check
reads copies of the kit's sequential libraries made at run time without
that condition, as sign-off does, and so do the writers of the SDC and
Liberty views; a top-level OpenSTA run in shift must do the same.

Power reports
-------------

``make power-reports`` runs sign-off's power check on the final netlist
with its extracted parasitics, at the typical corner in functional mode,
for three bench runs. Each has a load window of 20,000 cycles after 118
cycles of reset and configuration, and its power is averaged over the whole
run. Full load (``workload``) is 256-QAM at the full rate, ``idle`` has the
clocks running and no traffic, and ``quarter`` sends one 16-QAM data beat
in four cycles. ``scripts/power_ratios.py`` writes a report for each run
and the ratio table into ``build/views/power``. The limits are on
standard-cell power, since the macro power does not follow the activity.

============ ========== =========== =============== ============= =======
run          total (mW) macros (mW) std cells (mW)  of full load  limit
============ ========== =========== =============== ============= =======
full load    74.22      42.51       31.71           100%
idle         47.05      42.51       4.54            14.30%        15%
quarter load 52.70      42.51       10.19           32.12%        40%
============ ========== =========== =============== ============= =======

The figures are from the run "Release 1.1". The activity comes
from a simulation without cell delays, so glitch power is left out.

Spare cells and metal fixes
---------------------------

From release 1.2 the base layers carry spare cells for fixes in metal and
via masks alone (specification, "Spare cells"). They stand in clusters on
an 11 x 8 grid over the core, twice as dense over the control units in the
north-east, so that no standard cell is more than about 15 um from a
cluster. A cluster over the control units or the register decode holds two
inverters, two buffers (BUFx2, BUFx4f), two NAND2, two NOR2, one each of
AOI21, OAI21, AOI22, OAI22, XOR2 and XNOR2, a hold delay cell (HB4xp67) and
two scan flops; a cluster over the lanes an inverter, a BUFx4f, a NAND2, a
NOR2, an AOI21, an XOR2, a delay cell and one flop. All are LVT.

- Names: ``spare_NNN_FUNCTION_K``, for example ``spare_041_bufp_0``; the
  cluster's tie cell is ``spare_NNN_tie`` and its net ``spare_NNN_lo``.
  ``results/.../base/spares.txt`` of a flow run lists each cluster's kind
  and centre, and ``make spare-report`` the count, the mix and the largest
  distance from a standard cell to a cluster.
- Every gate input and each flop's data input is on the cluster's tie net;
  gate outputs are open. Gates and ties are dont_touch in the database.
- Spare flops are clocked from the clock tree (``core_clk``; ``cfg_clk`` in
  the four clusters at the AXI4-Lite pins) through clock gates that each
  serve a few neighbouring clusters, two grid columns of a band of two grid
  rows: 27 gates, ``spare_gate_b0_0`` to ``spare_gate_b3_6`` and
  ``spare_gate_cfg_0``, ``spare_gate_cfg_1``, of 2 to 12 flops each. The
  spare flops sit on the scan chains with the enable flops
  (``spare_gate_*_en``, one for each band and one for the register
  clusters), so the chain lengths in the scan test count them. The gates of a band share its enable flop, whose
  data input is tied high by the tie cell ``spare_gate_*_hi`` (net
  ``spare_gate_*_high``): the gates are shut from the first clock edge in
  function and opened by ``scan_en`` for shift, so the spare flops cost no
  clock power in function. A fix that uses a spare flop moves the ``ENA``
  of that flop's gate onto its band's net ``spare_gate_bN_high``, a
  metal-only change that opens that gate alone; ``make spare-report``
  lists each gate with its flop count.
- A fix: write a description ``eco/NAME.eco`` (each connection made or
  broken, each spare used with its reason), run ``make eco-metal
  ECO_NAME=NAME`` on the signed-off build and then ``make eco-signoff``
  (``signoff/dmap_eco.toml``, whose ``[frozen]`` proves that the base
  layers, pins and outline are unchanged). The stage routes only the nets
  whose pins changed and holds every other wire; ``make eco-compare``
  lists the masks that changed. Release 1.2.1 is such a fix (README,
  "Release 1.2 and 1.2.1"). The routing of the changed nets is checked
  with the router's own design-rule check on the whole database, and a
  held neighbour that spoils a rerouted net's spacing is routed again with
  it when its wire lies at or below the ECO's top layer (M4).
- Used spares stay dont_touch; ``make spare-report SPARE_FLAGS=--used``
  lists them, and they are no longer spare for a later fix.

Estimates
---------

The memories have typical timing and power views only, and sign-off
derates their cell delays by 10% early and late at every corner, twice the
standard cells' derate. The following figures rest on those views and are
estimates:

- timing of paths through a memory, such as the counter loop
- Liberty arcs of the block that pass through a memory
- the macro power of 42.51 mW and the total power that includes it
- the static IR drop, which uses the specification's macro powers

Open items
----------

The block is signed off: ``make signoff`` on commit 872ac8c gives SIGNOFF
PASS (run "Release 1.1"). These weaknesses remain:

- Setup at the slow corner is met by +2.5 ps; the block has little setup
  margin for a top level that sees more clock uncertainty than the
  specification's.
- Hold slack is +3.7 ps at the fast corner, on an input port
  (``det_data[86]``); 230 of the 244 hold cells delay input ports.
- Synthesis gives 91,298 cells against the estimate of 48,000 (bar 96,000).
- Four mutants survive: two in lane logic made dead by a never-negative
  value, a clock gate stuck open (power only), and one in the update
  engine.
