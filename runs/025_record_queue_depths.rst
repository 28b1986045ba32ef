Record queue depths
===================

The record writer still lost sum words after the run "Record write
queues": when the records of three or four back-to-back one-PRB slots
closed behind a record, its sum word was replaced in the sum queue before
it reached the buffer, and the update engine read a sum slot that was
never written. This record gives the cause, the mend, the bounds behind
the new depths, the tests and the run that laid the block out again (row
rel-40a).

What came out
-------------

Four 256-QAM one-PRB slots back to back after both resets (step 25 of
``test=records``), each record fed back alone, on the RTL with queues of
two header words and three sum words::

   BENCH FAIL at 165890.25 ns, core edge 165890: read of 0x100: 0x00200fff, expected 0x00200100 under mask 0xffffffff

Layer 0's next factor was clamped at 4095 for the model's 256: buffer 0's
word 239 was never written. Three such slots behind a record of seven
headers whose last group records its last beat alone (step 26) failed the
same way on layers 3 and 5 with those queues, and again with a sum queue
of four words::

   BENCH FAIL at 168326.25 ns, core edge 168326: read of 0x10c: 0x00200100, expected 0x0020027a under mask 0xffffffff
   BENCH FAIL at 168346.25 ns, core edge 168346: read of 0x114: 0x007f0100, expected 0x007f01d4 under mask 0xffffffff

Cause
-----

``dmap_write_queue`` has no full check: a push advances the write pointer
over the oldest entry. A 256-QAM one-PRB record writes three entry words,
a header word and a sum word in its four cycles, one word more than the
write port can take, and the entry and header words go first. Four such
records in a row leave four sum words waiting, and a record whose last
header opens on its last beat adds its full sum word to its closing one,
so five can wait. The depths of two and three words had come from the
closes two cycles apart only, and the specification's sentence "two
header words and three sum words can wait at once" was not true.

The other registers on the way to the buffers hold a word for one cycle
or are loaded only at a cycle that writes their word (the write register,
the part-filled entry word, the header and sum words being built), so the
queues were the only place where a waiting write could be overwritten.

Fix
---

The queues hold four header words and eight sum words (commit 14fdf20).
The write schedule is unchanged: entry words first, then header words,
then sum words, and a buffer becomes CLOSED only when none of its words is
queued. The specification ("Record", "Format") derives the bounds: at most
four records have words waiting; over its own groups a record of two
groups or more needs fewer write cycles than it has and a record of one
group at most one more; header words wait only around closes, at most two;
the oldest waiting record holds at most two sum words and each of the
three behind it one, so at most five. The same count bounds the time to
CLOSED: behind two one-PRB records and a three-PRB record the oldest
record's last sum word waits up to 17 cycles, so a record that ends at its
END group reads CLOSED up to 21 cycles after its last recorded LLR beat
leaves the block. The specification had said 16 and now allows 24.

The bounds are an argument, not a proof. They were checked by simulation
of the RTL with queues of 16 words, an occupancy count on each queue and
a count of the cycles from a record's last recorded beat on the LLR port
to its buffer reading CLOSED (a copy outside the tree, the bench's fail
limit lifted, since the model's buffer timing differs from the RTL's in
these streams). 12,372 trials from a core reset or a closed ring, in five
families: mixed slots of one to nine groups (1,600), a long record with up
to eight short slots behind (3,600), a long record, short slots and long
256-QAM records behind (2,500), a record with its last header late and
three one-group records of one to three PRBs (1,600), and the grid of
record lengths 1, 4, 7 and 10, three last-group starts, END set or clear,
followers of 1 to 4 PRBs each and a 64-QAM or 256-QAM third follower
(3,072). The largest figures: two header words, five sum words, and
CLOSED 21 cycles after the last recorded beat's cycle on the LLR port.

Tests
-----

.. list-table::
   :header-rows: 1

   * - step of ``test=records``
     - stream
     - RTL with queues of 2 and 3
     - sum queue of 4
   * - 25
     - four 256-QAM one-PRB slots back to back from four free buffers,
       each record fed back alone and its layer's next factor read
     - fails (TABLE[0] 4095 for 256)
     - passes
   * - 26
     - three such slots behind a record of seven headers whose last group
       records its last beat alone
     - fails (TABLE[3], TABLE[5])
     - fails
   * - 27
     - step 24's rounds from a core reset, eight rounds of 11 sum words,
       so that A's closing sum word waits in each of the eight entries
     - passes
     - passes

Step 27 answers a mutant that survived the first mutation run on the new
RTL (mutants 25 of 30, below the 85% bar): bit 3 of one sum queue entry's
``buffer_held`` inverted. Step 24's three rounds of ten sum words reach
three of the eight entries only. With the mutant applied by hand to each
entry in turn, the records case fails for every entry (entries 1, 3 and 7
already in step 24, the others in step 27), and it passes on the unchanged
RTL. After step 27 the mutation run catches 26 of 30 (86.7%) and 19
of 20 in control, with the same survivors as at rel-34a.

The run
-------

Row rel-40a: ``make signoff SIGNOFF_FLAGS=--record FLOW_CORES=8`` in a
clean clone of 14fdf20 with an empty build folder, so synthesis,
floorplan, placement and every later stage ran from the committed files.
While it ran, the clone was brought to 9752a60 (steps 25 to 27, the
specification), which changes nothing that the flow reads.

The queues add 2,723 cells and 917 flops to the synthesized netlist
(101,355 cells, 94,015 logic cells against the size bar of 96,000; 10,721
scan flops in 16 chains). Standard cells 12,683.0 um2 before scan
(12,142.6 at rel-34a); utilization at floorplan 60.0%, the floorplan
check's upper bound. From the log::

   [INFO FLW-0939] cts: 104 of 105 clock buffers over gates resized, hold -60.3 ps, setup -446.4 ps
   [INFO FLW-0913] cts: 14 delay buffers on cfg_clk, mean arrival 404.5 ps against 397.0 for core_clk
   worst slack max -21.48            (tree stage, after its repairs)
   global route: 0 overflow; repair to -25.1 ps, 20 endpoints (lanes 1 to 3)
   detailed route: 34,641, 4,510, 3,306, 111, then 0 violations (1:51:07, 34.4 GB peak)
   [INFO FLW-0920] eco as routed slow: setup -1.2 ps (1 failing), hold -14.8 ps (1 failing), ...
   [INFO FLW-0933] eco: 2 of 2 registers on failing paths swapped to a faster flavour, setup 10.2 ps
   [INFO FLW-0938] eco: leakage tier 100 ps, 14945 cells to LVT, 133 back, setup 10.4 ps, hold 0.0 ps
   [INFO FLW-0935] eco: 13 clock pins of clknet_2_0__leaf_u_desc/gclk_stage[2] behind eco_clkbuf_0 at (11.1, 24.7)
   [INFO FLW-0922] eco: 7 cells added, 18663 resized, 0 moved, 0 removed, 13 nets to reroute
   [INFO FLW-0920] eco after slow: setup -4.6 ps (1 failing), hold 1.8 ps (0 failing), ...
   [INFO FLW-0920] eco after fast: setup 184.1 ps (0 failing), hold -15.3 ps (5 failing), ...
   [INFO FLW-0937] eco: eco_clkbuf_2 to BUFx12_ASAP7_75t_SL, hold -3.7 ps

The ECO stage's finish step had no setup repair after the reroute, and its
sign-off (stopped by hand once the slack check had failed) failed setup by 4.6 ps at SS
(``u_desc/p2_fraction[16]`` to ``u_desc/p3_newton[8]``) and hold by 3.7 ps
at FF. Commit b0496bb adds a setup Vt swap to that step and tries the new
clock buffers' flavour again while a swap is taken. The clone was brought
to fa18a4b and ``make signoff`` run again, which redid the ECO stage on
the same routed database (1,871 s)::

   [INFO FLW-0929] eco: Vt round 1, 18 cells swapped, setup -504.7 ps
   [INFO FLW-0920] eco after the second Vt swap slow: setup -504.7 ps (0 failing), hold 7.0 ps (0 failing), ...
   [INFO FLW-0920] eco after the second Vt swap fast: setup -273.6 ps (0 failing), hold -3.7 ps (2 failing), ...

(The worst setup figure of -504.7 ps is a path from ``scan_en``, which the
stage's failing count leaves out, since sign-off holds that port.) No
clock buffer's flavour raised the worst hold a second time.

Sign-off of the base: SIGNOFF FAIL, 25 checks passed, slack and clocks
failed. Setup +10.1 ps SS, +139.3 TT, +184.4 FF; hold -3.7 ps at FF in
func and shift (two scan paths into the descriptor unit, below), +8.9 TT,
+7.8 SS; core_clk port registers 65.7 ps from the mean clock arrival at
SS (17 of 523 over the 50 ps limit, the latest ``u_input/s0_desc[24]`` at
432.2 ps against a mean of 366.5) and 54.6 ps at TT (1 over); clock-pin
slew 53.6 ps; static drop 1.22%; routing, DRC, LVS, equivalence, RTL
comparison, crossings, gatesim (24 of 24), coverage (99.5% lines, 99.5%
branches) and mutants (86.7%, 95% in control) pass.

The two hold misses are scan paths whose capturing flops the ECO stage
put behind new clock buffers, 70 ps after their launching flops, which
are RVT and drive SI directly. The metal-only ECO
``eco/record_queue_hold.eco`` puts a spare HB4 delay cell on each SI
(``make eco-metal ECO_NAME=record_queue_hold``): 2 spares used, 7 nets
rerouted, no cell added, moved or resized, and after one round of
blockages no design-rule marker on the rerouted nets. Its wires removed
lie on M1 to M6, so its sign-off configuration now holds the masks from
V6 and M7 up.

ECO sign-off (``make eco-signoff SIGNOFF_FLAGS=--record``): SIGNOFF FAIL,
27 checks passed and only clocks failed (core_clk port registers 65.7 ps
at SS, as in the base); hold +3.3 ps at FF (now a lane path), +8.9 TT,
+7.8 SS; setup as the base; frozen passes (cells, fill, pins, outline and
every mask from V6 up as in the base). ``runs/signoff.csv`` holds the
figures of both sign-offs. The project's scripts after the base's sign-off
in the same ``make signoff``: scan shift 16 of 16 chains (10,855 scan
flops), four-state check 11 of 11, clock report (371 hold buffers, core_clk
register skew 120.7 ps at SS), spare report and power reports pass; final
figures fail on the port registers (SLVT 9.5% of 105,136 standard cells,
utilization 62.0%)::

   $ python3 scripts/power_ratios.py --reports build/views/power build/signoff-power-{workload,idle,quarter}/report.json
   full_load_cell_power_mw 32.2636
   pass idle_power_pct 13.93 (limit 15)
   pass quarter_power_pct 31.59 (limit 40)

.. list-table::
   :header-rows: 1

   * - figure
     - rel-34a
     - rel-40a (base, then ECO)
   * - setup at SS, hold at FF (ps)
     - +12.2, +2.4
     - +10.1, -3.7 (ECO: +3.3)
   * - core_clk port registers from the mean arrival, SS (ps, limit 50)
     - 49.2
     - 65.7
   * - core_clk register skew at SS (ps)
     - 72.9
     - 120.7
   * - synthesized cells, logic cells
     - 98,636, 91,432
     - 101,355, 94,015
   * - standard cells after the flow, area (um2)
     - 101,658, 13,664
     - 105,136, 14,265
   * - utilization at floorplan, after the flow
     - 58.5%, 60.2%
     - 60.0%, 62.0%
   * - hold buffers
     - 302
     - 371
   * - standard-cell power at TT: full load (mW), idle, quarter load
     - 31.74, 13.52%, 31.32%
     - 32.26, 13.93%, 31.59%

Not done: the port-register skew was not mended, and its cause in the
tree stage was not analysed beyond the latest register; no ``--release``
run, views or release tag; no proof of the queue bounds or of the time
to CLOSED; the streams and the monitor of the check by simulation are
not in the tree; ``make signoff`` builds the base only, and the metal-only
ECO runs after it by hand.
