Record write queues
===================

The record writer lost a record's last header word when the next slot's
record closed within a few cycles of it. Counting then read whatever
header words the buffer held from an earlier record, so the record's
entries were counted for the wrong layer, modulation or class, or a layer
was taken as mixed and skipped. This record gives the cause, the mend in
the RTL, its tests and the run that laid the block out again (row
rel-34a).

What came out
-------------

The stream: record A (64-QAM, four PRBs, layer 5, SLOT, REC and END,
FIRST 0, LAST 95) and right behind it record B (one PRB, layer 9, carrier
1, LAST 1), whose descriptor follows A's, so that B's first beat follows
A's last after one descriptor cycle. With HOLD set and A's feedback
returned, the bench (step 18 of ``test=records``, on the RTL before the
mend) read::

   BENCH FAIL at 140592.25 ns, core edge 140592: read of 0xca0: 0x00130005, expected 0x00050001 under mask 0xffffffff
   BENCH FAIL at 140604.25 ns, core edge 140604: read of 0xca4: 0x00370035, expected 0x00430014 under mask 0xffffffff
   ...
   read of 0x114: 0x007f0229, expected 0x007f01e3

All of A's 288 entries were counted in classes 0 and 1, as 16-QAM entries:
buffer 0 still held, in word 255, the header of an earlier record of layer
5 in 16-QAM. Layer 5's next factor came out 553 for the model's 483.

Cause
-----

A header word that waits for a cycle without an entry word was held in one
register (``pending_word`` with ``header_pending``). It was loaded at a
record's close when the last header word was part-filled, and at the third
header of a word, whether or not the word held before had been written.
A's close loaded it, B opened in the next cycle and closed in the one
after, loading it again while the entry words of A and B still took the
write port, so A's word (buffer 0, word 255) was replaced by B's and never
written. A close can follow the one before it by two cycles only in this
way: a one-PRB slot whose last recorded RE is in its first beat.

The sum slot words had the same weakness. They had two places
(``sum_pending`` and ``sum_waiting``), and a third word that arrived while
both were taken was dropped: a record of seven headers whose last header
opens on its last beat leaves its last full sum word and its closing sum
word waiting, and the closing sum word of a one-PRB record right behind it
was lost (step 23 alone on the old RTL: the second record's next factor 169
for the model's 194).

Fix
---

Header words and sum words now wait in queues (``dmap_write_queue``, one
clock gate an entry) of two and three words. The write port serves entry
words first, then header words, then sum words, as before, and a buffer
becomes CLOSED only when none of its words is queued (specification,
"Record", "Format"). The depths are the largest occupancy that the
write schedule allows as far as it was worked through: two header words
for two closes two cycles apart, three sum words for a record's full and
closing words and the closing word of the record behind it. Random streams
of short records and targeted streams of such pairs (simulation of the
RTL with an occupancy count, outside the tree) filled the header queue to
two and the sum queue to three, never more, and closed every record that
ends at its END group within 10 cycles of its last recorded beat leaving
the block (the specification allows 16). No proof of the depths was run.

Tests
-----

Steps 16 to 24 of ``test=records`` (design review F3):

.. list-table::
   :header-rows: 1

   * - step
     - stream
     - RTL before the queues
   * - 16, 17
     - record A in QPSK (1, 3, 8 PRBs) and 16-QAM (2, 4, 7 PRBs), each with
       B right behind; A's buffer first holds a record of A's layers in
       another modulation; A's counts under HOLD, then its next factors
     - pass
   * - 18
     - the same in 64-QAM (4, 1, 6 PRBs; the first is the stream above)
     - fails at four PRBs
   * - 19, 20
     - the same in 256-QAM (2, 5, 6 PRBs) with B's LAST 0 and 1
     - each pair fails alone
   * - 21
     - A of two headers (layer 4, then layer 1)
     - fails (layer 1's counts)
   * - 22
     - A whose last sum slot meets a full sum word at the close, 16-QAM
     - passes (the words drain in time)
   * - 23
     - A of seven 64-QAM and 256-QAM headers whose last opens on its last
       beat, then two one-PRB records, all three fed back
     - fails alone (second record's next factor 169 for 194)
   * - 24
     - a record whose turn is a buffer that becomes CLOSED in the cycle
       before, three rounds
     - not run alone

Step 24 answers a mutant that survived the first mutation run on the mended
RTL (``buffer_held`` of the sum queue, bit 3 inverted for one entry): it
holds buffer 3 back while that entry holds another buffer's word, a delay
of one to four cycles that no bound of the specification shows. The step
opens a record one cycle after its buffer becomes CLOSED, ten cycles after
the buffer's last beat left, so it rests on this design's write schedule
and was placed by simulation; each of the three entries fails it.

The run
-------

Row rel-34a: ``make signoff SIGNOFF_FLAGS=--record FLOW_CORES=8`` in a
clean clone of bcfd730 with an empty build folder, so synthesis,
floorplan, placement and every later stage ran from the committed files.
While it routed, the clone was brought to ff29f2e, which adds steps 23
and 24 and documents and changes nothing that the flow reads, so the
sign-off run and the scripts judged the final test case. A first start at
8e2171a stopped in synthesis: Yosys took the queue entries, unpacked
arrays each written on its own gated clock, for memories it could not map
(``check -assert``: six unmapped ``$mem_v2`` cells); bcfd730 keeps them as
registers of their generate blocks.

The RTL differs from rel-30a's only in the record writer and the new
queue module: synthesized standard cells 12,142.6 um2 before scan
(11,845.4 before), 9,800 flops made scan flops (9,403 before), utilization at
floorplan 58.5% on the frozen outline (57.2%).
From the log::

   [INFO FLW-0939] cts: 96 of 96 clock buffers over gates resized, hold -50.6 ps, setup -376.7 ps
   [INFO FLW-0913] cts: 12 delay buffers on cfg_clk, mean arrival 374.0 ps against 373.5 for core_clk
   worst slack max -13.13            (tree stage, after its repairs)
   global route: 0 overflow; repair to -11.3 ps, 12 endpoints
   detailed route: 33,437, 4,236, 2,967, 80, 7, 3, 3, then 0 violations
   [INFO FLW-0920] eco as routed slow: setup -6.2 ps (1 failing), hold 1.0 ps (0 failing), ...
   [INFO FLW-0920] eco as routed fast: setup 208.9 ps (0 failing), hold 2.6 ps (0 failing), ...
   [INFO FLW-0931] eco: cfg_clk mean arrival +24.3 ps from core_clk at the slow corner, -1.0 ps after 8 of 12 delay buffers changed flavour
   [INFO FLW-0929] eco: Vt round 1, 16 cells swapped, setup 13.2 ps
   [INFO FLW-0930] eco: hold Vt round 1, 2 of 2 cells slowed, hold 3.4 ps
   [INFO FLW-0938] eco: leakage tier 100 ps, 13711 cells to LVT, 86 back, setup 13.1 ps, hold 3.4 ps
   [INFO FLW-0938] eco: leakage tier 50 ps, 3748 cells to LVT, 1965 back, setup 12.2 ps, hold 3.4 ps
   [INFO FLW-0940] eco: leakage tier 25 ps left setup at 9.24 ps against 12.19, all back
   [INFO FLW-0921] eco: 17482 cells changed Vt flavour, nothing else to repair, the routing stays as it is

No net was rerouted in the ECO stage. Stage times (s): placement 502,
tree 977, global route 1,140, detailed route 8,114 (33.1 GB peak), final
report 349.

Sign-off: SIGNOFF PASS, 27 checks passed (lock, frozen, antenna,
rebuilt, levels, faults and record not applicable); ``runs/signoff.csv``
is its record. Setup +12.2 ps at SS (``u_lane_0/g_bit[1].g_sign.s4_g1[5]``
to ``s5_high[28]``), +161.0 TT, +207.4 FF; hold +2.4 ps at FF
(``det_data[88]`` to ``u_input/s0_desc[88]``), +9.4 TT, +8.7 SS;
clock-pin slew 49.1 ps at TT; core_clk port registers 49.2 ps from the
mean arrival at SS (limit 50); static drop 1.20% VDD, 1.22% VSS; routing,
DRC and LVS pass; gatesim 24 of 24; coverage 99.5% of lines and
branches; mutants 86.7% (26 of 30) and 95% in control. The project's
scripts in the same ``make signoff`` all passed: scan shift 16 of 16
chains (9,934 scan flops), four-state check 11 of 11, final figures (SLVT
8.8% of 101,658 standard cells, utilization 60.2%), clock report (skew
72.9 ps at SS, 302 hold buffers), spare report, and the power reports::

   $ python3 scripts/power_ratios.py --reports build/views/power build/signoff-power-{workload,idle,quarter}/report.json
   full_load_cell_power_mw 31.7428
   pass idle_power_pct 13.52 (limit 15)
   pass quarter_power_pct 31.32 (limit 40)

.. list-table::
   :header-rows: 1

   * - figure
     - rel-30a (rel-24h's placement)
     - rel-34a
   * - setup at SS, hold at FF (ps)
     - +6.9, +3.3
     - +12.2, +2.4
   * - standard cells after the flow, area (um2)
     - 100,515, 13,457
     - 101,658, 13,664
   * - utilization after the flow
     - 59.6%
     - 60.2%
   * - hold buffers
     - 328
     - 302
   * - standard-cell power at TT: full load (mW)
     - 31.75
     - 31.74
   * - idle
     - 4.44 (13.98%)
     - 4.29 (13.52%)
   * - quarter load
     - 10.07 (31.72%)
     - 9.94 (31.32%)
   * - clock power in idle (sign-off's figure, macros' clock pins included)
     - 2.87
     - 2.70

The idle share is 0.46 points below rel-30a's; its cause was not
analysed. This placement's tree has 96 buffers over clock gates against
102 and 1,465 BUFx12 against 1,480.

Not done: no ``--release`` run, views or release tag; no proof of the
queue depths (see Fix); the old RTL was not run through step 24.
