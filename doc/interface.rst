DMAP interface
==============

This is what is seen at the ports and registers of ``dmap``. The function
behind them, the beat formats and the arithmetic are in the DMAP
specification. A bench that follows this document and the specification
can verify the block without looking inside it.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ====== =====================================================
port           dir   width  meaning
============== ===== ====== =====================================================
core_clk       in    1      1.0 GHz, rising edge
cfg_clk        in    1      500 MHz, same source, rising edges aligned with
                            core_clk
core_rst_n     in    1      asynchronous reset of the core domain, active low
cfg_rst_n      in    1      asynchronous reset of the cfg domain, active low
scan_en        in    1      scan shift enable, also the clock gates' test enable
scan_mode      in    1      test mode, selects the raw reset pins
scan_in        in    16     scan chain inputs
scan_out       out   16     scan chain outputs (low in the RTL)
============== ===== ====== =====================================================

In functional operation ``scan_en`` and ``scan_mode`` are low.

Detector stream (core_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ====== =====================================================
port           dir   width  meaning
============== ===== ====== =====================================================
det_valid      in    1      a beat is offered
det_ready      out   1      the block takes the beat at this edge
det_desc       in    1      the beat is a descriptor
det_data       in    128    beat contents
============== ===== ====== =====================================================

A beat is transferred at a rising edge with ``det_valid`` and ``det_ready``
both high. The detector holds ``det_data`` and ``det_desc`` while
``det_valid`` is high and ``det_ready`` low. ``det_ready`` comes from a
register and is low when the credit count is zero, when the link is stopped,
in the cycles that keep a group's first data beat FIELD_LEAD cycles behind its
descriptor, and while the core domain is in reset and for one cycle after.

LLR bus (core_clk)
~~~~~~~~~~~~~~~~~~

============== ===== ====== =====================================================
port           dir   width  meaning
============== ===== ====== =====================================================
llr_valid      out   1      one LLR beat this cycle
llr_data       out   256    LLRs of four REs, byte 8i of RE k at bit 64k + 8i
llr_sog        out   1      first beat of a group
llr_rec        out   1      the beat holds recorded LLRs
llr_rec_tag    out   4      tag of that record, zero when llr_rec is low
llr_credit     in    1      the decoder returns one credit in each cycle
                            in which this is high
============== ===== ====== =====================================================

There is no ready: the decoder samples every cycle in which ``llr_valid``
is high. Every accepted data beat gives exactly one LLR beat, in order, eight
rising edges after its transfer (seven cycles of pipeline after the input
register). All LLR outputs come from registers. When ``llr_valid`` is low,
``llr_data`` and the other outputs hold their last values.

Decoder feedback (core_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ====== =====================================================
port           dir   width  meaning
============== ===== ====== =====================================================
hd_valid       in    1      a feedback beat is offered
hd_ready       out   1      the block takes the beat at this edge
hd_data        in    32     decisions 32 w to 32 w + 31 of the record
hd_last        in    1      final beat of the record's feedback
hd_tag         in    4      the record's tag, as given on llr_rec_tag
============== ===== ====== =====================================================

Transfer as on the detector stream. ``hd_ready`` comes from a register and
is low during the counter sweep after a core reset, and while the core
domain is in reset and for one cycle after. Otherwise ``hd_ready`` is high
while the one-beat capture register is empty. A taken beat waits there
until earlier decisions are counted and its record's pair is not being
updated, and its record stays CLOSED meanwhile. A taken beat is counted
within 70 cycles of its transfer, apart from that wait for the update
engine, and apart from the headers still to be read of a record whose
feedback ended before its last entry (up to two cycles a header). Only
blocks whose CRC passed are returned, as the transmitted (scrambled) bits.

AXI4-Lite (cfg_clk)
~~~~~~~~~~~~~~~~~~~

``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``, ``axi_wvalid``,
``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_bvalid``,
``axi_bready``, ``axi_bresp[1:0]``, ``axi_arvalid``, ``axi_arready``,
``axi_araddr[11:0]``, ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``,
``axi_rresp[1:0]``, as in the AXI4-Lite protocol, without prot signals.

The slave takes one write and one read at a time. A write address and its
data may arrive in either order or together; the write is performed when
both have been taken. Byte strobes are honoured. Addresses are byte
addresses of 32-bit registers; the low two bits are ignored. Responses are
OKAY (0), SLVERR (2) for an access to a core-domain register while the core
domain is in reset, and DECERR (3) for an address outside the map. Writes to
read-only registers are ignored with OKAY. All ready and valid outputs are
low while the cfg domain is in reset and for one cycle after.

Register map
------------

============= ============== ======= ==== ==================================================
address       name           access  dom  contents
============= ============== ======= ==== ==================================================
0x000         ID             RO      cfg  0x444D4150
0x004         VERSION        RO      cfg  [7:0] SCALE_W, [15:8] 1
0x008         CONTROL        RW      core [0] UPDATE_EN (reset 1), [1] RECORD_EN (reset 1),
                                          [2] HOLD (reset 0). HOLD holds back an update that
                                          has not started; one that has started runs to its
                                          end. UPDATE_EN is read as each table entry is
                                          written.
0x00C         CREDIT         RW      core write: [31] STOP; if STOP is 0, [9:0] is loaded
                                          as the credit count and the link starts; if 1
                                          the link stops and the count is kept. Bytes without
                                          a strobe take the value that CREDIT reads.
                                          read: [9:0] count, [31] link stopped
0x010         STATUS         RO      core [7:0] state of buffer b in bits 2b+1:2b,
                                          [8] update busy (also while HOLD holds one back),
                                          [9] counter sweep busy,
                                          [10] slot parity, [31:16] tags of buffer b in
                                          bits 4b+19:4b+16, 0 for a buffer not used since
                                          reset
0x014         FRAME_ERR      RO      core orphan data beats
0x018         REC_SKIP       RO      core slots not recorded for want of a buffer
0x01C         REC_SHORT      RO      core records made short
0x020         FB_UNMATCHED   RO      core feedback beats that named no record
0x024         FB_OVERRUN     RO      core feedback beats past a record's end
0x028         UPDATES        RO      core table writes by the update engine, including one
                                          lost to a register write in the same cycle
0x100 + 4 ctx TABLE[ctx]     RW      core [11:0] factor C, [22:16] clip limit LIM,
                                          ctx = 16 carrier + layer, 0 to 31
0x800 + ...   COUNT          RO      core counter banks: address
                                          0x800 + 0x200 bank + 8 entry + 4 half,
                                          [15:0] bin 2 half, [31:16] bin 2 half + 1
============= ============== ======= ==== ==================================================

Bits not listed read as zero and are ignored on write. The status counters
are 16 bits, saturate at 65535, and are cleared by a core reset. Buffer
states are coded FREE 0, WRITING 1, CLOSED 2, COUNTING 3; a counted
record's buffer stays COUNTING until its update has ended.

Where requests meet
-------------------

============================================ ===================================================
case                                         outcome
============================================ ===================================================
register write and update engine, same table the write is applied and that update is lost if
entry, same cycle                            both arrive in one cycle; otherwise the later stands
table write and descriptor of that context   a descriptor that enters the input register after
                                             the write's response uses the new values; one that
                                             entered before the write's data handshake uses the
                                             old values; in between the order is free. Factor and
                                             clip limit always come from the same table state.
write and read of one register at once       the order is free; the read returns the old or the
                                             new value, never a mixture of the two within a byte
feedback and the record being written        feedback for a WRITING record names no closed
                                             record and is dropped (FB_UNMATCHED)
counting and update on one pair              the first beat of that record is taken and held, and
                                             hd_ready then stays low until the update engine is
                                             idle (at most UPDATE_BOUND cycles after the end of
                                             counting)
COUNT read and counting on that bank         the order is free; the read returns the count
                                             before or after any increment in flight
credits returned while the link is stopped   dropped
credit pulse and CREDIT write in one cycle   the write is applied; that pulse is dropped
CREDIT write with STOP clear, and a data     the count takes the written value, and the beat does
beat in the same cycle                       not reduce it
a new record chooses the buffer of a CLOSED  the new record takes the buffer, and that feedback
record whose first feedback beat is taken    counts in FB_UNMATCHED
but not yet counted
core reset during an AXI4-Lite access to a   the access ends with SLVERR
core register
cfg reset during an AXI4-Lite access         no response; a write performed at most once
============================================ ===================================================

Reset behaviour at the ports
----------------------------

After ``core_rst_n`` rises, with the minimum pulse of 8 core_clk cycles,
``det_ready`` stays low while the link is stopped, and ``hd_ready`` stays low
for the 64-cycle sweep. ``llr_valid`` is low from the first cycle in which the
core domain is in reset; LLR beats of data accepted before the reset are lost.
Feedback beats accepted before the reset and not yet counted, including one
that waits while an earlier beat is counted, are lost too: they count in
neither ``FB_UNMATCHED`` nor ``FB_OVERRUN`` after the reset.
After ``cfg_rst_n`` rises, AXI4-Lite accesses are taken from the second
cfg_clk cycle after the domain leaves reset.
