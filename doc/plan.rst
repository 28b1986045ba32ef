DMAP specification
==================

DMAP is the uplink soft demapper of the baseband SoC. It takes equalized
symbols from the MIMO detector, turns them into 8-bit max-log LLRs for the
LDPC decoder, and corrects its own LLR scale and clip limit for each layer
from the decoder's hard decisions on one sampled code block per slot. It is
one flat ASAP7 macro, top module ``dmap``, closed at 1.0 GHz. Each instance
serves two 100 MHz carriers of up to 16 uplink layers.

The ports, the register map and the ordering rules seen from outside are in
the interface specification (``doc/interface.rst``). This document gives the
function, the arithmetic, the units, the memories, the clocking and the
floorplan. Every number that verification needs is given here once.

Data flow
---------

The detector sends beats on a 128-bit valid/ready stream. A beat with
``det_desc`` low carries four resource elements (REs) of one layer. A beat
with ``det_desc`` high is the descriptor of an eight-PRB group. Descriptors
arrive one group ahead of their data, so a stream reads
D0 D1 data0 D2 data1 D3 data2 and so on.

Each data beat passes through the input register (stage 0) and four
identical lanes, one RE each, and reaches the LLR output register at
stage 7, exactly seven cycles later. The descriptor unit turns each
descriptor into the group's context: the threshold base, the scale, the
scaled gain and the clip limit. The record writer keeps a compressed copy of
the LLRs of one sampled code block per slot. When the decoder returns that
block's hard decisions, the statistics unit counts agreements and
disagreements into counter banks, and the update engine turns the counts
into the layer's next correction factor and clip limit.

.. code-block:: text

   det_* -> input -> lane 0..3 (stages 1-6) -> output register -> llr_*
              |          ^                         |
              v          | context                 v
            desc ------- +                     record writer -> record buffers
              ^                                                      |
            tables <- update <- counter banks <- stats <- hd_* ------+

Units
-----

================== ==========================================================
unit               function
================== ==========================================================
``dmap_input``     input register, beat type, group framing, descriptor
                   slots, credit counter, ``det_ready``
``dmap_credit``    ``llr_credit`` capture register at the east edge
``dmap_desc``      noise, reciprocal, threshold base, scale and scaled gain
                   of each descriptor; table look-up
``dmap_lane``      one RE a cycle, stages 1 to 6 (four instances)
``dmap_record``    record buffers, their states and tags, record writer
                   with its queues of header and sum words
                   (``dmap_write_queue``)
``dmap_stats``     feedback intake, record read-back, counter
                   read-modify-write, counter banks
``dmap_update``    next factor and clip limit, bank clear
``dmap_tables``    factor and clip limit of 32 layer contexts
``dmap_regs``      AXI4-Lite slave and registers, cfg_clk domain
wrappers           ``dmap_record_ram``, ``dmap_counter_rf``,
                   ``dmap_clock_gate``, ``dmap_reset_sync``
================== ==========================================================

Parameters
----------

========== ======= ==============================================================
name       value   meaning
========== ======= ==============================================================
SCALE_W    16      width of the scale mantissa; 12 to 18 accepted, set by trial
                   synthesis
LATENCY    7       cycles from the input register to the LLR output register
FIELD_LEAD 5       least number of cycles between a descriptor's input register
                   cycle and its group's first data beat's input register cycle
========== ======= ==============================================================

Beat formats
------------

Data beat
~~~~~~~~~

RE k (0 to 3) is in ``det_data[32k+31:32k]``. Its I value Y_I is bits
``[32k+15:32k]`` and its Q value Y_Q is bits ``[32k+31:32k+16]``, both 16-bit
two's complement with 12 fractional bits (y = Y / 2^12).

Descriptor beat
~~~~~~~~~~~~~~~

=========== ======= ================ =====================================================
bits        name    type             meaning
=========== ======= ================ =====================================================
[15:0]      G       unsigned Q1.15   gain g = G / 2^15
[31:16]     P       unsigned Q2.14   residual interference-plus-noise power p = P / 2^14
[47:32]     F       unsigned Q4.12   filter norm f = F / 2^12
[63:48]     E       unsigned Q0.16   channel-estimation error variance e = E / 2^16
[64]        CAR     1 bit            carrier
[68:65]     LAYER   4 bits           layer
[70:69]     MOD     2 bits           0 QPSK, 1 16-QAM, 2 64-QAM, 3 256-QAM
[74:71]     PRB     4 bits           PRB count, 1 to 8
[75]        SLOT    1 bit            first group of a slot
[76]        REC     1 bit            group holds REs of the sampled code block
[83:77]     FIRST   7 bits           first recorded RE of the group, 0 to 95
[90:84]     LAST    7 bits           last recorded RE of the group, 0 to 95
[91]        END     1 bit            last group of the sampled code block
[127:92]    --      --               ignored
=========== ======= ================ =====================================================

The context of a group is (CAR, LAYER), context number
``ctx = 16 CAR + LAYER``. A PRB count of 0 or above 8 is read as 8. With m =
MOD + 1 bits in each dimension, an RE carries Qm = 2m bits. A group has
B = 3 PRB data beats and 12 PRB REs; RE n of the group is RE n mod 4 of data
beat n div 4.

Group framing
-------------

The input unit keeps two descriptor slots, *current* and *next*. When a
descriptor is accepted, current takes the old next and next takes the new
descriptor. A data beat belongs to the current group. After a core reset
both slots are empty, so the data beats that arrive before the second
descriptor after reset belong to no group. This pairs each group with its
own descriptor whether the stream starts at D0 or a core reset falls in
mid-stream.

Data beat j of the current group (counted from 0) is a *framed* beat if
j < B. A data beat that belongs to no group, or has j >= B, is an *orphan*:
it gives an LLR beat of zeros with ``llr_sog`` and ``llr_rec`` low, is never
recorded, and counts in ``FRAME_ERR``.

The first data beat of a group must not enter the input register less than
FIELD_LEAD cycles after its descriptor did, because the context fields are
produced on fixed deadlines (see Context timing). In an ordinary stream
this holds by itself: between a descriptor and its group's first data beat
stand at least three data beats of the previous group and the next
descriptor. Where it does not hold (at stream start, or after a gap), the
input unit holds ``det_ready`` low until it does.

Credits
-------

A data beat is accepted only with a credit in hand, so nothing after the
input register ever stalls. The credit count is a 10-bit counter. It is
zero and the link is *stopped* after a core reset. A pulse on
``llr_credit`` is captured in a register at the east edge and adds one to
the count in the next cycle, except while the link is stopped, when
returned credits are dropped: ``llr_credit`` high at edge n adds one to the
count at edge n + 1. ``det_ready`` is high from an edge exactly when the
count after that edge is non-zero, the link runs and no lead stall applies. Each accepted data beat, framed or orphan,
takes one credit. Descriptors take no credit, but since ``det_ready`` comes
from a register and cannot depend on ``det_desc``, no beat of either kind is
accepted while the count is zero or the link is stopped.

Software starts the link by writing the count (``CREDIT`` register), which
ends the stopped state, and stops it by a write with the STOP bit. The
intended recovery after a reset of either end of the link is: stop, wait
until the lanes are empty (eight cycles) and the decoder's buffer has
drained, then load the count with the decoder's buffer size. Credits in
circulation then never exceed that size. A count that would pass 1023 stays
at 1023.

Descriptor arithmetic
---------------------

All arithmetic is on unsigned integers unless marked; ``>>`` truncates.
``lz(x)`` is the position of the leading one of x > 0 (bit 0 is position 0).

Noise
~~~~~

``N0 = P + ((F * E) >> 14)`` (19 bits), and ``N = max(N0, 1)``. N is the
post-detection noise n = p + f e in units of 2^-14.

Threshold base
~~~~~~~~~~~~~~

``T = (G * D[MOD] + 2^18) >> 19`` (13 bits), with the level spacings
``D = {46341, 20724, 10113, 5026}``, within one unit of 2^16 divided by
the square roots of 2, 10, 42 and 170 (the listed values are binding).
T is g d in the units of Y.

Reciprocal
~~~~~~~~~~

1. ``p = lz(N)`` (0 to 18), ``M = N << (18 - p)`` (19 bits, bit 18 set).
2. ``i = M[17:12]`` (6 bits), seed ``S = SEED[i] = floor(131072 / (128 + 2i + 1) + 0.5)``
   (10 bits; 1016 for i = 0, 514 for i = 63).
3. One Newton step: ``Q = 2^29 - M * S``, ``R = (S * Q) >> 22`` (17 bits).

R approximates 2^16 / (N / 2^p).

Scale
~~~~~

The layer's factor C (12 bits, c = C / 2^10) and clip limit LIM (7 bits) are
read from the table once, while the descriptor is in the input register.

1. ``X = C * T * R`` (42 bits).
2. If X = 0 then ``S_M = 0`` and ``SH = SCALE_W + 24``. Otherwise
   ``q = lz(X)``, ``S_M = X >> (q - SCALE_W + 1)`` when q >= SCALE_W - 1 and
   ``S_M = X << (SCALE_W - 1 - q)`` otherwise, and
   ``SH = 33 + SCALE_W + p - q``.
3. ``SH`` is clamped to the range ``[SCALE_W - 7, SCALE_W + 24]``, and the
   lane's shift is ``K = SH - (SCALE_W - 7)`` (0 to 31).

``S_M`` (SCALE_W bits) is the scale mantissa. The real scale is
s = c g d / n = 4 c T / N; the output LLR is in units of 1/4 nat, so that
LLR = c g d (b - a)(2y - g d (a + b)) / n becomes
``S_M * W / 2^SH`` with ``W = (b - a)(2Y - T(a + b))``. The clamp changes no
output: below the range every nonzero W clips, and above it every product
rounds to zero.

Scaled gain
~~~~~~~~~~~

``GS = S_M * T`` (SCALE_W + 13 bits), the g' of the lanes.

SINR
~~~~

The post-detection SINR g^2 / n enters the LLRs only through the scale,
since s = c d SINR / g; it is not kept separately.

Lane arithmetic
---------------

For each dimension (I and Q) of each RE, with Y the signed input value:

1. Fold: ``U = |Y|`` (16 bits unsigned, 32768 for -32768), and the sign
   ``NEG = (Y < 0)``.
2. Region: ``J`` = the number of k in 1 .. 2^(m-1) - 1 with
   ``U >= 2 k T``. The nearest level magnitude is ``L = 2J + 1``. A value on a
   threshold goes to the upper level.
3. Scaled value: ``YS = S_M * U`` (SCALE_W + 16 bits).
4. For the sign bit of the dimension (b0 on I, b1 on Q):
   ``V = (L + 1)(2 YS - GS (L - 1))``, negated when NEG.
5. For magnitude bit r of the dimension (1 to m - 1; b2r on I, b2r+1 on
   Q), with (a, b) from the table below for (m, J, r):
   ``V = (b - a)(2 YS - GS (a + b))``.
6. Result: ``LLR = clip(rna(V / 2^SH))``, where rna rounds to the nearest
   integer with ties away from zero and clip limits to ``[-LIM, +LIM]``.
   The result is an 8-bit two's complement value.

Held at full precision until the final rounding, V equals
``S_M`` times the exact max-log difference of squared distances, so the
result equals the product form exactly. A positive LLR favours bit value 0.

Levels a (nearest level whose bit is 1) and b (nearest whose bit is 0) for
the magnitude bits, on the NR Gray map (38.211, section 5.1), as magnitudes:

==== === ============= ============= =============
m    J   r = 1 (a, b)  r = 2 (a, b)  r = 3 (a, b)
==== === ============= ============= =============
2    0   (3, 1)
2    1   (3, 1)
3    0   (5, 1)        (1, 3)
3    1   (5, 3)        (1, 3)
3    2   (5, 3)        (7, 5)
3    3   (7, 3)        (7, 5)
4    0   (9, 1)        (1, 5)        (1, 3)
4    1   (9, 3)        (3, 5)        (1, 3)
4    2   (9, 5)        (3, 5)        (7, 5)
4    3   (9, 7)        (3, 7)        (7, 5)
4    4   (9, 7)        (13, 9)       (9, 11)
4    5   (11, 7)       (13, 11)      (9, 11)
4    6   (13, 7)       (13, 11)      (15, 13)
4    7   (15, 7)       (15, 11)      (15, 13)
==== === ============= ============= =============

For QPSK (m = 1) there is only the sign bit, with L = 1.

Output beat
-----------

The LLR of bit b_i of RE k is in byte ``llr_data[64k+8i+7:64k+8i]``. Bit i
even is bit i/2 of the I dimension, i odd bit (i-1)/2 of the Q dimension.
Bytes with i >= Qm are zero. ``llr_sog`` is high on the first framed beat
of a group. ``llr_rec`` is high on a beat that holds at least one recorded
LLR, with the record's tag on ``llr_rec_tag`` (zero otherwise). An orphan
beat is all zeros.

The lanes and their stage registers hold their values in a cycle without a
beat, and the registers of bit positions beyond the group's modulation hold
as well, so the multipliers' operands do not toggle. The output register
loads zeros into the bytes beyond the modulation on a group's first beat and
then holds them.

Pipeline and context timing
---------------------------

===== =============================================================== ==============
stage lane work                                                       context used
===== =============================================================== ==============
0     input register, beat type, framing, credit                      T, MOD
1     fold, compare against the thresholds 2kT, region J              T
2     distance d = U - (2J + 1) T from the nearest level              S_M
3     e = S_M d for I and Q (Booth partial products and compression)
4     final adder of e                                                GS
5     each bit's V from e and GS by shifts and adds                   K, LIM
6     shift by SH, round, clip, zero unused bytes, record entry
7     output register, drives llr_*
===== =============================================================== ==============

Since 2 YS - GS (a + b) = 2 e + GS (2L - a - b) with e = S_M d, the lane
multiplies the short distance d instead of U. The result is the same bit
for bit.

The descriptor unit writes each field into the descriptor's slot on a
fixed schedule, counted from the cycle d in which the descriptor is in the
input register: T and MOD from d + 2, S_M, K and LIM from d + 6, GS from
d + 8. A lane takes T and MOD from the slot while its group's first beat is
in the input register, and each later field one cycle before the stage
that uses it, so it needs T and MOD by d + 5, S_M by d + 6, GS by d + 8 and
K and LIM by d + 9, all met with FIELD_LEAD = 5. Each field then travels
down the lane with the group's first beat, which loads each stage's context
register as it passes, so the groups in flight never share one context
register. A slot is written again only by the descriptor after next, which
is accepted after the group's first beat.

Latency from a data beat's transfer at the port to its LLR beat is fixed: a
beat transferred at rising edge n is in the output register from edge n + 7
and is sampled by the decoder at edge n + 8.

Record
------

Sampling
~~~~~~~~

A record holds the LLRs of the REs FIRST to LAST (inclusive) of every framed
group with REC set in one slot, in the order in which they leave on the LLR
bus: beat by beat, RE 0 to 3, bit b_0 to b_(Qm-1). So it meets the decoder's
E hard decisions one for one, even where the code block starts or ends
inside a beat. A group with FIRST > LAST, or FIRST beyond its last RE,
contributes nothing.

A group's SLOT, REC and END take effect with its first data beat; a group
without data beats has no effect. A slot begins at a group with SLOT set. A
record opens at the first group with REC set in a slot, if
``CONTROL.RECORD_EN`` is set. It closes when the last recorded beat of a
group with END set has been written, or when the first data beat of a group
with SLOT set arrives while it is still open, whichever is first. An END
group cut short before the beat that holds LAST closes nothing; the record
then closes at the next SLOT group. Recorded LLRs are taken as they enter
the output register.

Buffer choice, states and tags
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the four buffers has a state, a tag, an entry count, a header count,
a short flag and a slot parity, all in flops.

======== ===== =========================================================
state    code  meaning
======== ===== =========================================================
FREE     0     never used since reset, or counted and updated
WRITING  1     the open record
CLOSED   2     a whole record, waiting for feedback
COUNTING 3     its feedback is being counted, or its update has not
               ended (also while HOLD holds it back)
======== ===== =========================================================

A new record takes the first buffer in round-robin order after the one
used last that is FREE or CLOSED, never one that is WRITING or COUNTING. A
CLOSED record taken this way is lost. If no buffer qualifies, the slot is
not recorded and ``REC_SKIP`` counts it. After a core reset the first
record takes buffer 0. Records stay WRITING up to 24 cycles after their
last beat and two buffers can be COUNTING at once, so slots of one short
group each can find no buffer.

Each buffer has a 2-bit generation count, zero after a core reset, which
goes up by one each time a record opens in that buffer. A record in buffer b
opened at generation count g (after the increment) has tag ``{g, b}`` (4
bits, buffer index in the low two bits), so late feedback for a record that
has been replaced in its buffer names no closed record, unless the buffer
has been reused four times since.

The record's slot parity is the slot parity at its open, after the toggle
by its own group's SLOT flag. The slot parity is a bit that is zero after a
core reset and toggles at each group with SLOT set. A record that ends at
its END group is CLOSED at most 24 cycles after its last recorded LLR beat
has left the block (see "Format").

Format
~~~~~~

Each LLR gives a 3-bit entry ``{SIGN, BIN[1:0]}`` with SIGN = 1 for a
negative LLR and BIN by magnitude:

=== ============
BIN ``|LLR|``
=== ============
0   0 to 3
1   4 to 11
2   12 to 31
3   32 to 127
=== ============

Entry n occupies bits 3n to 3n + 2 of a bit stream that starts at bit 0 of
word 0 and runs across words (bit 128 w + k of the stream is bit k of word
w), so an entry may straddle two words. Words 0 to 223 hold entries, at
most 9,557 a record.

A header is written for the first recorded group of a record, and for each
later recorded group whose carrier, layer, modulation, factor or clip limit
differs from those of the preceding header. A header is 42 bits:

========= ======================================================
bits      field
========= ======================================================
[13:0]    index of the first entry that it covers
[14]      carrier
[18:15]   layer
[20:19]   modulation
[32:21]   factor C in use
[39:33]   clip limit LIM in use
[41:40]   zero
========= ======================================================

Header h is in word 255 - (h div 3), bits 42 (h mod 3) to 42 (h mod 3) + 41.
A record holds at most 48 headers.

The entries that follow header h, up to the next header or the end of the
record, are its segment. When the segment ends, a 42-bit sum slot is written
for it, which the update engine needs to find the mean magnitude of a bin's
LLRs:

========= ======================================================
bits      field
========= ======================================================
[16:0]    S1, the sum of ``|LLR|`` over the segment's entries in bin 1
[35:17]   S2, the same over its entries in bin 2
[39:36]   layer
[41:40]   zero
========= ======================================================

Sum slot h is in word 239 - (h div 3), bits 42 (h mod 3) to
42 (h mod 3) + 41. Unwritten bits of a written word are zero; words that
are never written are undefined.

Entry, header and sum words share one write path into the buffers, a word
a cycle. Entry words are written as they fill, and the part-filled last
one at the close. A header word is written when its third header is added
and at the close, and a sum word when its third slot is added and at the
close. These wait in queues, in order, for a cycle without an entry word,
header words ahead of sum words. A buffer becomes CLOSED only when none of
its words is waiting.

The depths of the queues follow from the write cycles that a record needs
and has. A group of n beats takes at least n + 1 cycles (its first beat
follows a descriptor or an idle cycle) and gives at most 0.75 n entry words
(96 bits a beat). A record has one header word and one sum word for every
three headers or part of three, and at most one header a group. So a
record of two groups or more needs fewer write cycles than it has, and
only a record of one group can need one more: a 256-QAM one-PRB record
writes three entry words, a header word and a sum word in four cycles.
At most four records have words waiting at once, since a buffer stays
WRITING until its words are written and a new record needs a buffer that
is not WRITING.

Header words wait only behind entry words, and a record's entry and header
words fit in its own cycles. A header word therefore waits only around a
close, where a record's part-filled entry word and header word meet the
entry words of the record behind it. Two closes are at least two cycles
apart (a one-PRB slot whose last recorded RE is in its first beat), and
the record after such a pair takes at least four cycles, so at most two
header words wait at once.

Sum words also wait behind header words. A record's close leaves at most
two of its own waiting: its closing word and the full word that its last
header completes, pushed a few cycles before. Its earlier sum words are
written in the spare cycles of its own groups, which serve the older
records' words first. A record of one group has one sum word, and a record
behind the oldest waiting one that has two sum words has at least four
groups, whose spare cycles write the older words first. So the oldest
waiting record holds at most two sum words and each of the three behind
it one, and at most five sum words wait at once. Four 256-QAM one-PRB
slots back to back from four free buffers leave four waiting, and three
such slots right behind a record whose last header opens on its last
beat leave five.

The header queue holds four words and the sum queue eight, more than the
bounds, so a word is never pushed into a full queue.

The same count gives the time to CLOSED. The oldest waiting record's last
two sum words need two write cycles that the records behind it leave
free, and at most three records can follow it before all four buffers are
WRITING. A one-group 256-QAM record of k PRBs takes 3k + 1 cycles and
leaves floor(0.75 k) of them free after its entry words and header word,
and records of other modulations or of more groups leave more. The
second free cycle therefore comes within 18 cycles of the oldest record's
closing words reaching the write port (two one-PRB records and then a
three-PRB record whose second free cycle falls near its end). The buffer
reads CLOSED three cycles after its last word is written, so within 21
cycles of its last recorded LLR beat leaving the block, and the
specification allows 24.

Short records
~~~~~~~~~~~~~

An RE whose entries would pass 9,557, or a group that needs a 49th header,
makes the record short: nothing more is recorded into it, the short flag
is set, ``REC_SHORT`` counts it, and it closes as usual. Beats not recorded
have ``llr_rec`` low.

Statistics
----------

Feedback intake
~~~~~~~~~~~~~~~

The decoder returns the hard decisions of a recorded block, only when its
CRC passed, as the bits as transmitted (after scrambling, the same bits
whose LLRs it received), 32 a beat, decision 32 w + k in ``hd_data[k]`` of
beat w, with ``hd_tag`` naming the record and ``hd_last`` on the final beat.

A beat whose tag names a CLOSED buffer starts counting that record (state
COUNTING). Beats of the record being counted continue it. Counting ends at
``hd_last``, or when a beat with another tag arrives, which is then handled
afresh. When counting ends the update engine starts on the record's pair of
banks. The buffer stays COUNTING, since the engine reads the record's sum
slots from it, and becomes FREE when the engine has finished that record.

A beat that neither names a CLOSED buffer nor continues the record being
counted is accepted and dropped, and counts in ``FB_UNMATCHED``; so is a
beat for a record whose counting has ended while its buffer waits for the
update. Decisions beyond the record's entry count
are dropped. A beat that holds any such decision counts in ``FB_OVERRUN``,
unless the record is short or the beat is the final one and begins inside
the record, since the decisions after E in the final beat are padding.

Counting
~~~~~~~~

The record is read back one entry a cycle. Entry n is paired with decision
n. The entry's layer and modulation come from the header that covers it,
and its bit index i is its position within its RE, counted from the first
entry of the header's segment modulo Qm. Its label-bit class is i div 2
(0 to 3). The decision agrees when it equals SIGN.

Each entry adds one to the counter for its bin in the entry at address
``{layer, class}`` (6 bits) of bank ``2 parity + 0`` on agreement or
``2 parity + 1`` on disagreement. A bank entry is 64 bits: four 16-bit
counters, bin k in bits ``[16k+15:16k]``. A record holds fewer than 65,536
entries, so no counter overflows. The read-modify-write runs one entry a
cycle with a bypass from the write data to a read of the same address in
the next cycle, and never stalls.

While the update engine works on a pair, the first beat of a record of
that pair is taken and held, and ``hd_ready`` then stays low until the
update engine is idle (at most UPDATE_BOUND cycles after the end of
counting). Feedback for the other pair proceeds.

Counter clear
~~~~~~~~~~~~~

After a core reset all four banks are cleared by a sweep of 64 cycles,
during which ``hd_ready`` is low.

Update engine
-------------

After a record has been counted, and while ``CONTROL.HOLD`` is clear, the
engine takes each layer that has at least one header in the record, in
increasing layer order. A layer whose headers differ in carrier, factor or
clip limit is skipped. For the others, with c_used and LIM_used from its
headers and ctx its context:

1. Sums over the four classes: ``A_k`` from the agreement bank and ``D_k``
   from the disagreement bank, for bins k = 0 to 3 (18 bits each).
2. ``LOG(x) = 64 lz(x) + (((x << 6) >> lz(x)) - 64)`` for x >= 1 (a log2 with
   six fractional bits by linear interpolation).
3. Factor. Bin beta = 1 if ``D_1 >= 4`` and ``A_1 > D_1``; else beta = 2 if
   ``D_2 >= 4`` and ``A_2 > D_2``; else the factor is kept.
   ``LAMBDA = LOG(A_beta) - LOG(D_beta)``, ``N = A_beta + D_beta``, and S
   the sum of S1 (beta = 1) or S2 (beta = 2) over the record's sum slots of
   the layer, which the engine reads from the record's buffer.
   ``RATIO = (LAMBDA * N * 2839) div (16 S)``, clamped to ``[1024, 16384]``,
   ``C_next = (C_used * RATIO + 2048) >> 12`` clamped to ``[16, 4095]``.
4. Clip limit. If ``D_3 >= 1`` and ``A_3 >= 1``:
   ``L3 = (max(LOG(A_3) - LOG(D_3), 0) * 2839) >> 16`` and
   ``LIM_next = min(max(L3, 32), 127)``. If ``D_3 = 0`` and ``A_3 >= 64``:
   ``LIM_next = min(LIM_used + 8, 127)``. Otherwise the limit is kept.
5. If ``CONTROL.UPDATE_EN`` is set and either value differs from the value
   that the record was made with, the table entry
   ctx is written with both, and ``UPDATES`` counts it.

2839 / 2^16 is 4 ln 2 / 64, which turns LOG's log2 ratio into LLR units.
So ``LAMBDA * 2839 / 2^16`` is the log ratio of agreements to disagreements
measured in bin beta, S / N is the mean magnitude of the LLRs that the
record holds in that bin, and RATIO is the first over the second in units
of 2^-12. S covers every recorded entry of the layer in the bin, so the
ratio is right only when the feedback covers the whole record, as the
decoder returns it. Because the factor is computed from the factor that the
record was made with (c_next = c_used x ratio), the loop settles in one
update whatever the decoding delay.

How closely it settles was measured on the model (settling study of the
model): QPSK on an AWGN channel from -4 to +4 dB, LLRs calibrated at factor
1024, one record of 9,556 entries a layer for each update, mean of 20 runs.
After the first update the factor lies within 8% of 1024 from a start of
1024 or 2048, and within 15% from a start of 512. After the third it lies
within 9% from every start, below 1024 at the higher SNRs, where the log
ratio of a bin's pooled counts falls short of its mean magnitude. A single
run's factor scatters by up to 18% about the mean.

The engine then clears both banks of the pair (64 cycles) and is idle. From
the end of counting to idle takes at most UPDATE_BOUND = 1024 cycles.

Where an update and a register write reach the same table entry in one
cycle, the register write is applied and the update of that entry is lost.
Otherwise the later one stands.

Tables
------

The table holds, for each of the 32 contexts, a factor C (12 bits, reset
1024, c = 1.0) and a clip limit LIM (7 bits, reset 127). It is read by the
descriptor unit and written by the update engine and by ``dmap_regs``. A
write takes effect from the next descriptor of that context that enters the
input register after the write.

Clocks
------

========== ======= =========================================================
clock      period  domain
========== ======= =========================================================
core_clk   1.0 ns  everything but ``dmap_regs``
cfg_clk    2.0 ns  ``dmap_regs`` and the AXI4-Lite port
========== ======= =========================================================

cfg_clk comes from the same source as core_clk at half the rate with rising
edges aligned. Paths between the domains are ordinary synchronous paths
with no synchronizer. Requests from cfg_clk to core_clk use a toggle: the
core side acts once when the request bit differs from its copy, so a
request held for a whole cfg_clk cycle is seen once. Replies are held until
the cfg side has taken them.

In scan shift (mode ``shift``) both clocks run at 10 ns.

Resets
------

Each domain has its own active-low asynchronous reset pin, ``core_rst_n``
and ``cfg_rst_n``. Each goes through a two-flop synchronizer of
asynchronously cleared flops (assertion at once, release on the second
edge) and then through two plain flops. Only the output of the plain flops
is used by the logic: as the synchronous reset of the domain's registers,
in the clock-gate enables, and as the domain's reset status seen by the
other domain. An asynchronous reset edge thus never reaches logic that is
running. In test, ``scan_mode`` selects the reset pin in place of the
synchronizer's output.

============================ ===========================================
item                         value
============================ ===========================================
assertion, pin to logic      2 or 3 cycles of the domain's clock
release, pin to logic        4 or 5 cycles of the domain's clock
minimum reset pulse          8 core_clk cycles (4 cfg_clk cycles)
ready outputs                low from the first cycle in which the
                             domain's logic is in reset until one cycle
                             after it leaves reset
============================ ===========================================

A reset clears every control register of its domain. Datapath registers
have no reset. Clock gates are held open while their domain is in reset, so
every gated register sees the clock during the synchronous clear.

A reset of the core domain alone:

- empties the pipeline and both descriptor slots, stops the link with a
  credit count of zero, frees all record buffers, restarts record numbering
  and slot parity, resets the tables to their reset values, drops the
  feedback beats that it has accepted and not yet counted, and sweeps the
  counter banks;
- makes every AXI4-Lite access to a core-domain register end with SLVERR
  while the core domain is in reset, including one that was in flight when
  the reset began;
- leaves the cfg domain, ``ID``, ``VERSION`` and the AXI4-Lite state as they
  are.

A core reset restarts the tags, so before software loads the credit count
after a core reset, the decoder must have dropped the feedback of every
record sent before the reset.

A reset of the cfg domain alone resets the AXI4-Lite slave and drops any
access in flight without a response. A register write whose request had
reached the core domain before the reset is performed once; one that had
not is not performed. Either may happen for a write that was accepted in
the cycle before the reset (the order is free). The core domain goes on
with its traffic.

Test
----

Full scan: every flop except the four reset-synchronizer flops is replaced
by a scan flop (SDFH) after floorplan, stitched by location after global
placement, and stitched again in clock-tree order once the tree is built
(see Clock tree), into 16 chains, ``scan_in[i]`` to ``scan_out[i]``: 15 on core_clk
and one on cfg_clk. SDFH has only an inverting output, so a chain inverts
between consecutive flops. Every clock gate is an ICG cell whose test enable
is ``scan_en``. ``scan_mode`` selects the raw reset pins. In the RTL
``scan_out`` is tied low.

Memories
--------

========= ===================== ================= ===============================
instance  macro                 size (um)         use
========= ===================== ================= ===============================
4         ``fakeram_256x128``   16.72 x 84.0      record buffers, single port
4         ``fakeregfile_64x64`` 8.36 x 28.0       counter banks, one read and one
                                                  write port
========= ===================== ================= ===============================

Both have typical timing only (0.218 ns clock to output, 50 ps setup and
hold), so sign-off derates them by 10% and their figures are estimates. The
register file's model is the project's own, since the kit's has the wrong
ports: read data appears after the rising edge of ``rclk`` at which
``ren_in`` and ``raddr_in`` were sampled; a write at the rising edge of
``wclk`` with ``wen_in`` writes the bits selected by ``wmask_in``; a read and
a write of one address at the same edge return the old data.

The counter loop is the tightest path through a macro: 218 ps plus 10% out,
bypass multiplexer, 16-bit increment and merge, 50 ps setup and 30 ps
uncertainty in 1.0 ns.

Throughput
----------

A full group is 24 data beats and one descriptor beat, so the block moves 96
REs in 25 cycles, 3.84 G RE-layers/s at 1.0 GHz, against 2 x 273 x 12 x 14 x
16 REs per 0.5 ms slot, 2.94 G. Four REs a cycle between descriptors also
hold for back-to-back one-PRB groups (three data beats and one descriptor),
with no stall cycle.

Synthesis
---------

A lane is synthesized alone, and the other units with the lanes as black
boxes; the flow joins the two netlists, so the four lanes share one
mapping. Synthesized with the other units, a lane's mapping changed with
every change elsewhere in the block: on one RTL its stage-5 paths met 1 ns
by 202 ps alone and missed it by 79 ps in the block's netlist, before
placement.

Floorplan
---------

The outline is a 1.5:1 rectangle, wide, sized at RTL freeze from the
synthesized area with scan at 54% utilization. Later RTL changes raise the
utilization on this outline (57.2% at floorplan after the record and
update fixes). Data flows from west to east.

.. code-block:: text

    north +-------------------------------------------------------+
          | R0 |  | R1 | R2 |  | R3 | C0 C1 C2 C3  stats  lane 3   |  hd_*
          |    |  |    |    |  |    | update  record writer        |
    west  |    |  |    |    |  |    |                   lane 2     | east
          +----+--+----+----+--+----+                              |  llr_*
    det_* | input  desc  tables        lane 1                       |
          | regs                      lane 0          out regs      |
    south +-------------------------------------------------------+
           axi_*  clocks, resets  scan_*

The four record buffers stand upright in the north-west corner, flush with
the north edge, in two facing pairs with a pin channel of about 10 um in
each pair. The counter banks stand beside them with the statistics unit and
the update engine at their pins. The detector pins lie on the west edge
below the macros. The lanes are four stripes, RE 0 at the south, with the
multipliers in the middle and the output registers against the east edge.
The LLR bus pins follow the lanes in bit order along the east edge, the
credit pin at their middle and the feedback pins at the north end. The LLR
bus leaves 350 ps inside the block, so lane stage 6 and the output register
sit within about 20 um of their pins and their gate enables come from
registers. Every output comes straight from a flop, and every input with
less than 700 ps inside the block (``llr_credit``, ``hd_*``, ``det_*``) is
captured in a flop near its pin.

Spare cells
~~~~~~~~~~~

A late fix to a block that is already on a chip changes metal and via masks
only, so the base layers carry spare cells from the first release that
expects such fixes (release 1.2). ``flow/spares.tcl`` creates them after
global placement; detailed placement legalizes them with the rest.

Grid. Eleven columns and eight rows over the core (224.4 x 149.6 um) give
grid cells of 20.4 x 18.7 um with a cluster at the centre of each, so no
point of a grid cell is more than 13.8 um from a cluster: the aim is that
every standard cell lies within about 15 um of one. A grid point under a
macro (with a 2 um halo) moves to the nearest free point of its grid cell;
a grid cell wholly under the record buffers gets no cluster.

Kinds. Over the control units the clusters hold the full mix and stand
twice as dense: columns 4 to 10 of rows 5 to 7 (the north-east, where the
update engine, the statistics unit, the record writer and the credit
logic make up two thirds or more of the cells in release 1.1's placement)
get a second cluster at each inner grid corner. The register decode and
read multiplexer lie at the AXI4-Lite pins, columns 2 to 5 of row 0: those
four clusters hold the full mix with their flops on ``cfg_clk``. All other
clusters, over the lanes, the descriptor unit and the tables, hold a small
mix for timing fixes and small logic.

================ =========== ==== ===== =======================================
function         cell        full small reason
================ =========== ==== ===== =======================================
inverter         INVx2       2    1     polarity of an existing signal; with an
                                        AOI22 or OAI22, a two-way multiplexer
buffer           BUFx2       1    0     a copy of a signal for a second load
strong buffer    BUFx4f      1    1     repowering of a net, or a critical load
                                        isolated from the rest of its net
NAND2            NAND2x1     2    1     register decode terms, enables
NOR2             NOR2x1      2    1     decode terms, clears
AOI21, OAI21     AOI21x1,    1, 1 1, 0  a term with an enable or a priority,
                 OAI21x1                one stage of an and-or
AOI22, OAI22     AOI22x1,    1, 1 0     one bit of a read multiplexer or a
                 OAI22x1                select between two sources
XOR2, XNOR2      XOR2x1,     1, 1 1, 0  one bit of a counter increment, a
                 XNOR2x1                compare or a parity
hold delay       HB4xp67     1    1     delay on a path that misses hold
flop             SDFHx1      2    1     a state or counter bit, or a pipeline
                                        stage
tie              TIELOx1     1    1     holds every input of the cluster low
================ =========== ==== ===== =======================================

A full cluster is 18 cells, a small one 9. On release 1.1's placement
(trial of the script, not a release figure) the grid gave 94 clusters, 35
full (31 control, 4 register) and 59 small: 1,161 cells, 152.2 um2, about
1.2% of the standard cells and of their area, 129 of them flops; the
largest distance from a standard cell to a cluster centre was 13.9 um.
The clock gates of the spare flops (below) add 37 cells: 27 gates, and an
enable flop and a tie for each of the four bands and for the register
clusters. The release figures are in the run records and the README.

Flavour. All spares are LVT, the flavour of the block's flops and clock
buffers and the middle of the three that the flow uses: a metal fix cannot
change a cell's threshold voltage (its implant is a base layer), and an
LVT spare meets a 1 ns path where an RVT one might not, at a leakage that
is small against the block's.

Inputs, outputs, dont_touch. Each cluster has its own tie cell, which holds
every gate input and each flop's data input low; gate outputs are left
open. Gates and ties are dont_touch, so no repair sizes, buffers or removes
them, and the ECO stage's Vt swaps pass them by (they also skip spare flops
by name). The database then refuses to change their connections until a
metal ECO releases the cells that it uses.

Flops. Spare flops are scan flops, the block's only flop type, with
``scan_en`` on their scan enable. Release 1.2's first run clocked them
straight from the clock root, and its idle power rose from 14.30% to
15.49% of full load (limit 15%): the spare flops' own clock pins took
0.157 mW and the tree buffers that served only them another 0.148 mW of
the 4.98 mW idle standard-cell power (power run "idle" of run "Release 1.2
and 1.2.1", per instance). So the spare flops sit behind clock gates,
``ICGx1`` cells like the block's own, each with its clock pin on the clock
root and ``scan_en`` on its scan enable.

A gate serves a few neighbouring clusters, so that the tree builder gives
its flops short, dense leaves. The grid rows pair into four bands (rows 0
and 1, 2 and 3, 4 and 5, 6 and 7). Within a band, taken from west to
east, a gate serves every cluster that lies within 21 um east of its
first: the clusters of two grid columns and, over the control units, the
corner clusters between them. The register clusters on ``cfg_clk`` have
gates of their own. A gate stands at the centre of its flops. The grid
gives 27 gates of 2 to 12 flops each: ``spare_gate_b0_0`` to
``spare_gate_b3_6`` on ``core_clk`` (six a band, seven in band 3) and
``spare_gate_cfg_0`` and ``spare_gate_cfg_1``. The clusters of one gate
lie within 20.6 um of each other from west to east and 28.2 um from south
to north (28.4 um between its placed flops), inside the tree stage's gate
span (``CLOCK_GATE_SPAN``, 30 um), so the tree stage neither splits a
spare gate nor moves it far.

The first gated design had one gate for each grid row, at the row's
middle. Its branches were sparse: a row's gate drove up to 29 spare flops
across the core, the tree builder gave them leaves of 3 to 15 flops
spanning up to 123 um, and one spare flop's clock-pin slew was 71.2 ps at
TT against 60 in the trial of run "Release 1.2 and 1.2.1, second attempt".
With a gate for a few clusters, a trial up to the tree stage (placement
estimate) gave 54 spare leaf nets of 1 to 6 flops, whose driver and flops
span at most 30.1 um (width and height of their box), and a worst spare
clock-pin slew of 13.8 ps at TT and 18.6 ps at SS, against 51.3 ps and
56.0 ps for the block's other flops. The tree builder puts a buffer and
two leaf buffers under each gate (81 ``BUFx12``, 18.9 um2), shut with it.

The gates of a band share one enable flop (``spare_gate_bN_en``, or
``spare_gate_cfg_en`` for the register clusters), a scan flop on the clock
root that stands at the band's gate nearest the core's middle column, and
a tie cell (``spare_gate_bN_hi``) that holds the enable flop's data input
high: from the first clock edge on its output is low and the gates are
shut, so in function the gated branches do not toggle. The enable net
crosses the band; it is data, and placement buffers it like any long net
(four buffers in each band on ``core_clk`` in the trial). The timer sees a
live enable, not a constant, so the spare flops are clocked and timed in
every mode as the block's other gated registers are; the scan enable opens
the gates for shift. The clock pin of each gate (2.2 fF, more than four
times a flop's) toggles in idle, as an enable flop's does. Against a gate
for each row, the 18 more gates and 4 fewer enable flops cost an estimated
0.02 to 0.035 mW of idle power, 0.06 to 0.11 points of the limit, from the
cells' data. The idle run of the run "Record and update fixes" measured
more: the buffers over the clock gates carried 0.19 mW for the 27 spare
gates (each buffer's power shared out by the gates below it), since a gate
loads the tree that feeds the gates, whose buffers toggle in idle. The
tree stage sizes those buffers down (Idle power).

Gates, enable flops and spare flops are left free for the tree builder,
which builds a branch under each gate. The tree stage restitches the
chains in tree order and puts the spare flops and enable flops on them
with the rest: full scan stays full (every flop but the reset
synchronizers on a chain), and a spare flop that a later fix puts to use
is scanned without restitching. A fix that uses a spare flop moves the
enable of that flop's gate from the enable net onto the band's tie-high
net (``spare_gate_bN_high``), a metal-only change that opens that gate
alone. Behind a shut gate a spare flop holds a value that no start state
fixes, so sign-off's equivalence check compares with the gates held open
(``[[inserted]]`` in ``signoff/dmap_common.toml``), where each spare flop
takes its tied data input; spare flops reach no output in function
either way. Nets and cells have names of their own (``*_high``,
``*_enable`` against ``*_hi``, ``*_en``), since a netlist cannot hold a
wire and a cell of one name.

Check. ``make spare-report`` (on the placed database in continuous
integration, on the final one in ``make signoff``) prints the count, the
mix, the area and the largest distance from a standard cell to its
nearest cluster, and fails on a missing cluster, a cell of the wrong kind,
a lost dont_touch, an unused spare whose input is off its tie net or whose
output drives anything but a scan chain, a spare flop not clocked from a
clock port through a spare clock gate, a spare gate whose enable is not
its band's enable flop's output through buffers at most (or, with
``--used``, the band's tie-high net), an enable flop whose data input is
off its tie-high cell, a gate whose flops spread over more than 30 um
from west to east or from south to north, or a distance over 15 um.
``make spare-report-demo`` removes one cluster from the placed database,
opens one gate and moves one spare flop onto a far gate of its band, and
must see the report fail each time.

Metal-only ECO
~~~~~~~~~~~~~~

``make eco-metal ECO_NAME=NAME`` applies the description ``eco/NAME.eco``
to the signed-off database and writes flow variant ``eco``:

- ``flow/eco_metal.py`` makes and breaks the connections that the
  description lists (each spare used is named with its reason), and fails
  if any instance's cell, place, orientation or status changed, a net has
  other than one driver, or an input is left open. The nets whose pins
  changed lose their wires.
- ``flow/eco_route.py`` routes those nets alone. The detailed router,
  restarted on a routed block, works over every net of the block in every
  pass; here, in a scratch database read from the patched database's DEF,
  every other net becomes a special net whose shapes are special wires,
  which the router keeps as fixed shapes. Global and detailed routing then
  have only the changed nets to route, and their wires are copied shape for
  shape into the patched database; the copy is compared with the router's
  shapes net by net. ``ECO_TOP_LAYER`` (M4) keeps new wires low, so the
  masks above change only where a changed net's old wire was.
- The router keeps no corner-to-corner spacing (M2 and M3, 20 nm) between
  its new wires and the held special wiring: release 1.2.1's first
  routing left five such pairs, and release 1.2's own ECO stage two.
  So ``flow/eco_drc.tcl`` runs the router's design-rule check
  (``check_drc``) on the written database, where every net is a regular
  wire again, over a box around each rerouted net. The check works in
  windows of the global-routing grid and can report a corner where a
  window's edge cuts a shape, so it runs on two grids (1.871 and
  2.43 um) and a marker counts when both give it. For each marker on a
  rerouted net, the held neighbour is released (it loses its wire and is
  routed with the changed nets, so that the router keeps its spacing to
  it) when its wire lies wholly at or below ``ECO_TOP_LAYER``; otherwise
  the marker's box, grown by 5 nm, becomes a routing blockage on its
  layer. The routing then starts again from the patched DEF in a new
  process (a router once started does not see blockages added later),
  and the check repeats, at most eight rounds; a marker left after them,
  an unrouted net or a routing violation fails the step. The check runs in
  a process of its own, since the routing process keeps the router's
  memory. A round ends after 16 router iterations, and a routing
  violation against a held signal net (the router cannot move a held
  wire, such as one over a resized cell's new pin) releases that net for
  the next round whatever its size.
- ``flow/eco_finish.tcl`` fills as the base's ECO stage did (no gap appears
  when no cell moves, and a change in the fill count fails the step), and
  the stock final report and GDS steps of the flow variant follow.
- ``scripts/eco_compare.py`` compares cells, fill and every net's shapes
  with the base and lists the masks that changed; ``make spare-report
  SPARE_FLAGS=--used`` lists the spares in use.

Its sign-off is ``signoff/dmap_eco.toml``, the shared settings with the ECO's
files and ``[frozen]`` against the base's final database. The base flow's
ECO stage uses the same routing for its second repair (sizing and buffers).

Clock tree
----------

The tree is planned for a 224 x 150 um core at 1 GHz, with about 8,200
core_clk registers, 12 macro clock pins and 150 clock gates from the RTL.
Its targets are a clock-pin slew within 60 ps at the typical corner and a
register skew well under a tenth of the period.

=============================== ==============================================
item                            choice
=============================== ==============================================
clock gates                     placed with their registers; a gate whose
                                registers spread over more than 30 um, or
                                that has more than 96, gets one copy per
                                group, made by halving the group along its
                                longer side and standing at the group's
                                centre (groups under 8 registers join the
                                nearest group)
leaf clusters                   at most 24 sinks within a 24 um diameter
gate clusters                   at most 4 gates within 30 um
buffers                         BUFx12 (LVT) for trunk and leaves, clock wires
                                estimated on M5; after routing, the buffers
                                over the clock gates can be sized down (Idle
                                power)
leaf slew                       60 ps at the typical corner; a leaf that
                                exceeds it at the slow corner after the tree
                                is split, its far half on a buffer of its own
macros                          off the register tree; a branch from the root
                                net, a chain of BUFx4 stages sized to bring
                                the macros to the mean register arrival, a
                                BUFx12 at the macros' centre and one BUFx12
                                beside each macro's clock pins
cfg_clk                         its own small tree, delayed at the port by a
                                chain of BUFx2 to the mean core_clk arrival
                                at the slow corner, since paths between the
                                clocks are timed as synchronous; after
                                routing, the chain's buffers change Vt
                                flavour one by one while that brings the two
                                means closer on extracted parasitics
scan chains                     restitched after the tree in the order of a
                                depth-first walk of it, so that neighbours on
                                a chain share a leaf or a nearby branch; the
                                branches of a net are walked from the latest
                                clock arrival (fast corner) to the earliest,
                                so that a hop between branches is captured no
                                later than it is launched
=============================== ==============================================

The gate copies share their gate's enable and test enable, so they change
no function. Macro clock pins are taken off the tree before it is built
because the tree builder would otherwise put them on the tree of the clock
gates, clocked about 100 ps ahead of the registers.

The resulting insertion, skew, clock-pin slew and hold repair are given by
``make clock-report`` and recorded for each run in the run records.

Hold repair
-----------

Hold is repaired after the tree on placement parasitics, at global route,
and after detailed routing on extracted parasitics. The margin before
routing covers the difference between the estimate and the routed
sign-off slack, which was measured endpoint by endpoint at the fast corner
(run "Hold margins by class"). It differs by class of path:

================================= ================ ==========================
class                             sign-off minus   margin before routing
                                  estimate, 1% of
                                  endpoints
================================= ================ ==========================
register to register (scan shift  -2.0 to -5.1 ps  5 ps
and functional)
from input ports                  -12.9 ps         15 ps
to and from the macros            -9.5 ps          15 ps
================================= ================ ==========================

The repair uses the kit's delay cells (HB1xp67 to HB4xp67) first and
buffers for what a delay cell cannot mend within the setup margin. An
input port needs delay because its hold check carries the 5% derate on the
whole insertion delay at both ends with no common path credit (about
20 ps at the fast corner), and the 8 ps uncertainty. After routing, the
ECO stage repairs hold to 3 ps by a slower Vt flavour of the launching
register or a data cell, which moves no wire. An endpoint that still
fails then gets delay cells or buffers with an incremental route.

Slew and fanout before routing
------------------------------

The tree stage's hooks move clock gates to their register groups and
restitch the scan chains, which lengthens nets that placement had
repaired; the stage therefore repairs slew, capacitance and fanout on the
placement estimate before its timing repair. The fanout limit is the
flow's own, 64 loads, not a sign-off limit: at 64 loads and more the
routed slew of a net was up to 2.1 times its placement estimate, so such
a net cannot be repaired by the estimate (run "Slew after routing"). The
limit stays in the stage's constraints, so global route's repair keeps
it. The ECO stage reports fanout but repairs only sign-off's limits.

Idle power
----------

Idle standard-cell power is almost all clock. In the idle run of the run
"Record and update fixes" (5.07 mW at the typical corner) the clock
buffers took 3.07 mW, the clock pins of the 1,102 registers that no gate
shuts 1.31 mW, and leakage 0.49 mW, 0.43 mW of it in SLVT cells. Data
cells switched under 0.2 mW, so idle operands are held. The tree builder
makes every buffer a BUFx12 and balances the gated branches with delay
buffers, and the 139 buffers that drive only clock gates or delay buffers
took 1.50 mW, though each drives one to four gates.

Two steps change no function and lower idle power (``DMAP_IDLE_POWER``
in ``flow/config.mk``, ``tree`` by default):

================= =========================================================
step              rule
================= =========================================================
buffers over the  at the tree stage (``flow/post_cts.tcl``), after the
clock gates       leaf splits and the cfg_clk delay chain and before any
                  repair: a BUFx12 that drives only clock gates or delay
                  buffers takes the smallest LVT buffer that moves the
                  clock of no register or gate below its input net by more
                  than 5 ps either way, with the slew at its loads within
                  45 ps at the slow corner on placement estimates (three
                  quarters of the 60 ps limit, since routed wires read
                  slower); each swapped buffer's two nets are estimated
                  again before the arrivals are read. The repairs and the
                  routing that follow take the new buffers as they find
                  them, so no clock net is rerouted by an ECO
leakage           in the ECO stage, after its timing repairs: an SLVT data
                  cell whose outputs keep 100 ps of setup slack at both
                  corners, then 50 ps, then 25 ps, takes LVT in the same
                  layout; a cell goes back if it lies on a path under the
                  setup margin, loads a net of such a path or drives a side
                  input of one of its cells, since the timer carries the
                  worst input slew to a cell's output. A tier that leaves
                  the worst setup slack more than 0.1 ps below both its
                  start and the margin goes back whole
================= =========================================================

Both steps lower full-load power as well. With ``DMAP_IDLE_POWER`` set to
``eco`` the ECO stage sizes the buffers itself, within each register's
slack less the stage's margins, and reroutes their nets; that routing did
not come out clean (run "Idle power"). ``off`` leaves both steps out.

Power grid and layers
---------------------

Signals route on M2 to M7. The grid has M1 and M2 rails, M5 and M6 straps
and an M8 and M9 mesh whose M9 straps are the block's supply pins. Static
drop stays within 2% of the supply on each rail, with the record buffers at
1.5 mW and the counter banks at 0.8 mW each.
