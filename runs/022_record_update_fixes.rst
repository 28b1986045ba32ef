Record and update fixes
=======================

Two functional faults were found in release 1.1's design after it had been
laid out, both in the record and update path, and both were mended in the
RTL. This record gives the causes, the tests that show them, the RTL that
the new update rule needs, what the first layout of it showed, and the
layout run of the mended block.

A record opened in mid-slot
---------------------------

``dmap_record`` set ``slot_recorded`` only through ``want_open``, which
includes ``CONTROL.RECORD_EN``. A slot whose first REC group passed with
recording off therefore counted as unrecorded, and its next REC group
opened a record once RECORD_EN was set. That record held the end of a code
block while the decoder returns the whole block's decisions, so the counts
were random and the update could cut the factor by four. Every REC group
now marks the slot (specification, "Record", "Sampling").

The bench's ``records`` case shows it (steps 13 to 15): on the old design
the beats of group c leave with ``llr_rec`` high and tag 12, STATUS reads
``F21C040A`` instead of ``F2180408``, and the next slot takes buffer 1.

An update rule that did not settle
----------------------------------

RATIO divided the measured log ratio of bin beta by the bin's nominal
centre (1.875 and 5.375 nats). For calibrated LLRs the measured value
follows the magnitudes that actually fall in the bin, so the loop settled
where the bin's reported LLRs average its centre, which depends on the
channel. RATIO now divides by the mean magnitude that the record reported
in the bin: each header's segment gets a sum slot with the sums of
``|LLR|`` over its bin-1 and bin-2 entries and the layer, and the update
engine reads the slots of each layer back from the record's buffer
(specification, "Format" and "Update engine"):

``RATIO = (LAMBDA * N * 2839) div (16 S)``, N = A_beta + D_beta.

The sum slots take words 224 to 239, so a record holds 9,557 entries
instead of 10,240 (a 9,125-LLR 256-QAM block still fits). The buffer stays
COUNTING until its update has ended, since the engine reads it then.

The bench's ``updates`` case shows it (steps 8 to 11: one QPSK layer,
LLRs calibrated at factor 1024, starting from 2048): the factors after four
updates are 1088, 1022, 985 and 1001; the old rule gives 1088, 917, 752
and 721, so the old design fails the second table read. The model's
settling study (``model/study_settling.out``, QPSK on AWGN from -4 to +4
dB, 20 runs) puts the mean factor within 8% of 1024 after the first update
from 1024 or 2048 and within 9% after the third from any start.

Bench and size
--------------

``signoff run signoff/dmap.toml --only lock,design,bench,coverage,mutants``
at 4b18adc: all pass; 12 runs (the sign-off bench takes twelve at most, so
the two new tests are steps of ``records`` and ``updates``), coverage
99.5% of lines and 99.3% of branches, mutants pass with five survivors.
The new one, the modulation bound of the bin-2 sum forced true
(``rtl/dmap_record.sv``), changes nothing that leaves the block: a
group's first beat clears the stage-6 bytes beyond its modulation, so no
byte beyond it is ever in bin 2. ``updates`` step 12 still checks that the
bin-2 sum counts only the record's own entries.

Synthesis at 4b18adc: 95,494 cells with buffers (release 1.1: 91,298);
record writer 12,960 (8,769), update engine 6,153 (4,142), statistics
unit 9,251 (9,007).

First layout: the buffer's output
---------------------------------

The first layout of the new RTL (commit 4d54f5b, stopped in the tree
stage) read -287.2 ps at placement, slow corner, on 35 endpoints from a
record buffer's output to the update engine's sum scan, and the tree
stage's repair stalled at -249 ps::

    -287.2  u_record/u_buf_0/u_macro/rd_out[121] -> u_update/word_bin1_q[15]$_DFFE_PP_/D
     239.8  rd_out[121] (fakeram_256x128), then the record's read mux and a
            136 ps wire, then the slot match and two adders in one cycle

A counter bank's output reached the agreement sums through a ripple adder
(-48.6 ps). Fix (71e7201): the scan takes the buffer's word into a
register before it matches and adds the slots, and the reader takes the
bank's word into a register before its sums. Before the next run, the
control registers that the change added were moved behind clock gates
that are shut in idle (4b18adc), since idle power had a margin of 0.16
points on the last base.

Synthesis moved the lanes
-------------------------

The lanes' RTL did not change, but their mapping did. Synthesis of commit
71e7201 and of 4b18adc gives 12,760 cells for lanes 1 to 3 (13,147 for
lane 0), against 13,223 at 77c4be0 and 13,387 at f4a598f, and the same
RTL gives the same count at 4 and 8 threads, so the mapping is fixed by
the whole netlist and not by the run: the lane modules reach ABC with
their nets in another order when other modules change. The slower
mapping shows at placement of 4b18adc (slow corner, placement parasitics)::

    by unit pair                near  failing   worst_ps       tns_ps
    u_lane_2 > u_lane_2          197      109     -109.5      -5954.0
    u_lane_1 > u_lane_1          193      105     -107.0      -4970.0
    u_input > u_lane_2            14       11     -101.5       -606.4
    u_lane_3 > u_lane_3          192      104      -89.4      -5158.6
    u_update > u_update          206       15      -43.0       -411.4
    u_record > u_stats            65        9      -42.9       -150.2

    -109.5  u_lane_2/gs_ctx[0]$_DFF_P_/QN -> u_lane_2/g_bit[1].s5_high[26]$_DFF_P_/D

The worst lane path is 30 cells of stage-5 logic after a fanout of 32. At
77c4be0's placement the lanes' own paths had +27 to +47 ps. A tighter
delay target for ABC was tried on synthesis alone (the clock period file
at 850 and 750 ps): the netlist came out the same, since the target only
steers buffering and sizing after the mapping.

The layout run of 4b18adc
-------------------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of 4b18adc (8
threads): synthesis 5 min, floorplan and placement to 06:31 (57% of the
core with macros, the spare report passing), then the tree stage. Its
repair of setup went from -148.7 ps at pass 20 to -115.5 ps at pass 750,
with 2,211 endpoints failing throughout (TNS -53.6 ns), all on the lanes'
stage-5 and stage-1 paths::

     Iter | Removed | Resized | Inserted | Cloned |  Pin  |   WNS    |  StTNS   | Viol
       20 |       0 |      14 |        2 |      0 |     3 | -148.654 | -57285.3 | 2211
      750 |       3 |     355 |      111 |     11 |    84 | -115.473 | -53597.6 | 2211

The run was stopped there, since no later stage of the flow repairs
setup by more than a few picoseconds. Nothing after the tree stage was
run: routing, the ECO stage, sign-off, the project's scripts, power.

Lanes apart
-----------

The lanes' mapping was measured before placement, on the synthesized
netlists alone (slow corner, no wires; the worst stage-5 endpoint of a
lane):

============================== ============ ============== =============
synthesis                      cells a lane worst arrival  slack
============================== ============ ============== =============
block netlist, 4b18adc         12,760       1,033.5 ps     -79.2 ps
lane alone, same RTL           13,268       789.0 ps       +202.7 ps
============================== ============ ============== =============

Fix (ae4e3a6, specification "Synthesis"): a lane is synthesized alone
(``flow/lane_config.mk``, with the block's SCALE_W), the other units with
the lanes as black boxes, and ``flow/link_netlist.py`` joins the two
netlists, which the flow takes as its synthesized netlist
(``SYNTH_NETLIST_FILES``); the join checks that the four lanes share one
parameter set. Placement of ae4e3a6 (placement parasitics, slow corner):
every lane's own paths pass (+1.6 to +32.9 ps, against -109.5 ps at
4b18adc); left are the paths from ``u_input/s0_first`` into the lanes'
stage 1 (-103.5 ps, 53 endpoints; -60.7 ps at 77c4be0) and 15 endpoints
inside the update engine (-21.2 ps).

The layout run of ae4e3a6
-------------------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of ae4e3a6 (8
threads), started 07:22: joined synthesis, floorplan and placement in 13
minutes. The tree stage's repair ended at -68.1 ps after 1,560 passes
(the flow's own timing, with ``scan_en`` free, so the clock gates' test
enables count), and the global-route stage's repair at -70.3 ps with 29
failing endpoints, all but a few on one path of the update engine::

    final |  8 | 1354 | 512 | 34 | 216 | +0.3% | -70.349 | -24540.3 | -551.5 | 29 | u_update/scan_bin2[18]
    -55.7  u_update/layer[0]$_SDFFE_PP0P_/QN -> u_update/scan_bin2[18]$_SDFFE_PP0P_/D   (tree stage, path report)

The scan compared each slot's layer with the engine's ``layer`` register,
which drives every table and summary read, and its fanout lay in front of
the scan's adder. Fix (d883bee): the scan keeps its own copy of the
layer, taken at each start of a layer's computation. It came after the
run had passed global routing and has not been laid out.

Detailed routing began at 08:09 with 31,594 violations after the first
pass, 4,232 after the first optimization pass, and 2,790 at 80% of the
second (09:18), where the run was stopped; the ECO stage, the final
report, sign-off and the project's scripts did not run. The joined
synthesized netlist was checked on its own: sign-off's size check passes
(89,990 logic cells, 97,064 with buffers) and its gate simulation passes
all 12 bench runs (``signoff run --only gatesim``: 12 of 13 items, the
final netlist missing).

The layout run of d883bee
-------------------------

``make signoff SIGNOFF_FLAGS=--record FLOW_CORES=8`` on a clean checkout of
11e075b (d883bee's RTL and flow; the commits between them change documents
only), started 09:57. Stage times from the flow's logs: global placement 5
min, tree stage 15 min, global route 14 min, detailed route 1 h 51 min
(33.9 GB peak).

Placement (slow corner, placement parasitics, before any repair): -41.4 ps,
63 failing endpoints, 38 of them from ``u_input/s0_first`` into the lanes'
stage 1 (-103.5 ps at ae4e3a6), 19 inside the update engine (-24.2 ps,
``scan_layer`` into ``scan_bin2``) and 6 from the record writer into the
statistics unit (-14.0 ps). The tree stage's repair ended at -6.6 ps; its
hold repair left one endpoint, ``spare_006_flop_0/SE`` from ``scan_en``
(-45.8 ps; the spare gate's branch reaches its flop 64 ps after the mean
register arrival), which global routing's repair mended (+5.4 ps). Global
route: no overflow (M2 48.5%, M3 33.5%), repair ended at -27.7 ps with 7
endpoints, all on the sum scan::

    final | 5 | 917 | 475 | 37 | 188 | +0.3% | -27.666 | -24054.7 | -116.4 | 7 | u_update/scan_bin1[16]

The worst path runs from ``scan_word_index`` through the slot bound
(``3 * scan_word_index + s < record_headers``), the slot mux and the
four-operand adder: 24 cells, all SLVT. Detailed routing went 32,957,
4,262, 2,913, 73, 5, 5 and 0 violations.

ECO stage, first attempt (11e075b). As routed, func mode on the stage's
own extraction: setup -1.9 ps on two endpoints (``scan_bin1[16]``,
``scan_bin2[18]``), hold +0.3 ps at the fast corner. In the flow's view,
with ``scan_en`` free, the clock-gate enables from ``scan_en`` read -2.2
ps once the port budgets followed the extracted tree. A Vt round found no
faster flavour on the failing paths, so the resizer ran with new routing:
its estimate went from -2.2 to -15.9 ps, and the router left 6 violations
on the 264 nets it rerouted, so the stage stopped (FLW FAIL in
``flow/eco_route.py``).

Fix (e8159d9): once the data cells have no faster flavour, the registers
at both ends of a failing path may take one (same layout, no new
routing), kept only if the design's worst hold stays at the stage's margin
or no worse; and the stage judges setup as sign-off does, without paths
from ``scan_en``, which sign-off holds constant in both modes. Result: 26
data cells and 3 registers swapped, setup +7.9 ps, hold +13.9 (slow) and
+4.0 ps (fast), routing unchanged. Sign-off of that database (e8159d9):
SIGNOFF FAIL on one check, clocks: slew at the typical corner 81.7 ps
(limit 60) on 10 of 9,541 clock pins, the registers of two leaf nets of
the descriptor unit 60 um from their buffers (the tree stage's split had
moved the far half of one of them, but the near half lay as far). Every
other check passed, slack 42 of 42.

Fix (08a15e8, c3149b3, e2da38c): the ECO stage puts register clock pins
over 60 ps of slew at the slow corner (where slews run about a tenth above
the typical ones; the next pins read 57.8 ps) behind a clock buffer of
their own among them, and routes the changed nets. ``insert_buffer``
stopped in the legaliser on the routed database (SIGFPE in
``Opendp::pointOffMacro``, 08a15e8), so the buffers are made in the
database as the tree stage's splits are (c3149b3); made before the
resizer's repairs they left its parasitics inconsistent (EST-0104), so
they come after them (e2da38c). At e2da38c: two buffers, ``eco_clkbuf_0``
at (33.9, 43.1) and ``eco_clkbuf_1`` at (152.3, 60.8), 4 nets rerouted
with no violation; but hold fell to -14.2 ps at the fast corner (2
endpoints) and -0.3 ps at the slow one. Sign-off's slack check, run on
that database before the run was stopped for the next one, agreed::

    fail hold/func/FF: -0.014176 ns, u_desc/p1_base[21]$_DFF_P_/QN to u_desc/p1_base[53]$_DFF_P_/SI; 2 of 20251 endpoints miss
    fail hold/func/SS: -0.000264 ns, the same path

The new buffer takes its edge from the 60 um wire ahead of it and
delays its registers by 52 ps at the fast corner, while the scan chain's
previous register, on a buffer of the tree stage's split, is not delayed.
Fixes: after the new routing has been extracted, hold below the margin is
mended by slower flavours (572fc81: 4 cells, fast-corner hold -14.2 to
-3.1 ps, the stage's own extraction), and a clock buffer of the slew
repair may then take a faster flavour where hold still misses (1257b21).

The run at 1257b21 (rel-24g) reached hold 0.0 ps at the fast corner in
the stage's figures once ``eco_clkbuf_0`` took the SLVT flavour, but its
finish step still extracted ahead of its writes; it was stopped, and
3f5cdcb extracts the rerouted database in a session of its own (step
``finish_extract``). A further step, leaf clock buffers of the worst hold
path in another flavour (4208ca6, rel-24i), took hold to +2.7 ps after
one swap and then stopped with SIGSEGV (a timing path read after a change
on it); it was reverted (cdfa100).

Sign-off of 3f5cdcb (rel-24h): ``make signoff SIGNOFF_FLAGS=--record
FLOW_CORES=8`` on a clean checkout of 3f5cdcb, with the build folder of
the 11e075b run up to the routed database (every earlier stage up to
date), so the ECO stage, the finish and the sign-off ran anew. ECO stage:
26 data cells and 3 registers to a faster flavour (setup), 4 of the
cfg_clk chain's buffers changed (+11.6 to -0.2 ps), two clock buffers
(``eco_clkbuf_0``, ``eco_clkbuf_1``) for 10 register clock pins, 4 nets
rerouted with no violation, then 4 cells to a slower flavour and
``eco_clkbuf_0`` to SLVT (hold at FF -14.2, -3.1, 0.0 ps in the stage's
figures). SIGNOFF PASS, 27 checks::

    setup/func/SS  +7.869 ps  u_update/scan_word_index[1]$_DFFE_PP_/QN to u_update/scan_bin1[16]$_SDFFE_PP0P_/D
    hold/func/FF   +0.006 ps  u_desc/p1_base[21]$_DFF_P_/QN to u_desc/p1_base[53]$_DFF_P_/SI
    hold/func/SS  +14.2 ps, hold/func/TT +10.4 ps; setup TT +120.1 ps, FF +172.7 ps
    clock-pin slew at TT 53.3 ps (at most 60); port skew core_clk 29.6 ps at SS (at most 50)
    static drop VDD 1.19%, VSS 1.22%; drc, lvs, routing, equiv, rtl, crossings, gatesim 24 of 24 pass

The hold path at FF has no margin left: its capture register sits behind
the ECO stage's clock buffer, fed by a 60 um wire, and its launch register
behind the tree stage's split buffer.

Not done
--------

- The project's scripts after sign-off (scan shift, four-state check,
  final figures, clock report, power reports, spare report), the
  ``--release`` run and the views, on rel-24h's database.
- The tree stage's split of a far leaf group (the cause of the clock
  buffers in the ECO stage) is not changed, so the hold path above keeps
  no margin.
- ``u_input/s0_first`` into the lanes' stage 1 was -41.4 ps at this run's
  placement (before repair) and passes at sign-off; its margin there was
  not read.
