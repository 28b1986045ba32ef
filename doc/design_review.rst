Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases was found later by
reading the plan. Each row gives the failing case, its severity, the fix
now in the specification, and the test or run that covers it with its
state. A state names the run or commit that showed it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run, state
   * - O1
     - A code block that starts and ends inside a beat is recorded in whole
       beats, so every decision meets the wrong LLR.
     - serious
     - The descriptor carries FIRST and LAST; the record holds exactly the
       block's LLRs.
     - bench run ``test=records`` (step "inside beats"): counters read
       under HOLD and the next factor equal the model's. Passes at 230c676.
   * - O2
     - One word a beat fills a buffer after 256 beats, so few full-load
       blocks fit.
     - serious
     - 3-bit entries packed across words, a header list and its sum slots
       at the top of the buffer; 9,557 entries and 48 headers a record;
       longer blocks are marked short.
     - bench run ``test=records`` (steps "256-QAM block", "QPSK block",
       "short block"): a 9,128-entry 256-QAM block (9,125 is not a whole
       number of REs) and a 7,680-entry QPSK block in full, a 12,000-entry
       block short. Passes at 230c676.
   * - O3
     - With feedback one or two slots late, updating the present factor by
       the measured ratio oscillates.
     - serious
     - Headers keep the factor and clip limit in use; c_next = c_used x
       ratio; a layer whose factor changed inside a record is skipped.
     - model study (one and two slots late: the factor goes from 1024 to
       488 to 532 around the ideal 512 at the first update and stays there)
       and bench run ``test=updates`` (steps "one slot late", "two slots
       late"). Passes at 230c676.
   * - O4
     - One eight-cycle deadline for every context field stalls each one-PRB
       group.
     - serious
     - Each field has its own deadline and travels with its group's first
       beat.
     - bench run ``test=short_groups``: back-to-back one-PRB groups with 0
       stall cycles; ``test=workload`` gives 3836. Passes at 230c676.
   * - O5
     - A clip limit read live at stage 6 changes mid-group after a table
       write.
     - minor
     - Factor and clip limit are read together when the descriptor enters
       the input register.
     - bench run ``test=tables``. Passes at 230c676.
   * - E1
     - Registers behind clock gates see no clock during a synchronous reset
       and stay unknown.
     - serious
     - The clock gate ORs the domain's reset into its enable.
     - four-state Icarus simulation of the final netlist: 11 of 11 control
       outputs known after reset; sign-off gatesim: 24 of 24 runs pass on
       both netlists from three random starts and from all ones (run record
       "First full sign-off").
   * - E2
     - Records reused in a fixed rotation under a 2-bit id: late feedback
       counts against a newer record.
     - serious
     - 4-bit tag, buffer state and tag in flops, counting buffers never
       reused, unmatched feedback dropped and counted.
     - bench run ``test=records`` (step "buffers"): late feedback, feedback
       overlapping the next record's write, a counting buffer skipped. At
       most two buffers are ever writing or counting, so "all buffers busy"
       cannot occur. The first tag rule, {record number mod 4, buffer}, still
       aliased under plain round robin; tags now carry a per-buffer
       generation count. Passes at 230c676.
   * - E3
     - A second record of the same slot parity counts into a pair that the
       update engine is still reading and clearing.
     - serious
     - hd_ready stays low while the pair is being updated, for at most
       UPDATE_BOUND cycles.
     - bench run ``test=updates`` (step "back to back"): counts and tables
       equal the model's. Passes at 230c676. The length of the hd_ready wait
       is not yet held to UPDATE_BOUND by the bench (open).
   * - E4
     - Held output bytes keep old LLRs after a step down in modulation.
     - serious
     - The output register loads zeros into unused bytes on each group's
       first beat.
     - bench run ``test=modulation``. Passes at 230c676.
   * - E5
     - Scan replacement of the synchronizer's second stage removes its
       asynchronous clear.
     - serious
     - Both synchronizer stages are DFFASRHQNx1 and off the chains; scan_mode
       selects the raw pin.
     - sign-off equiv (6 of 6 items) and crossings (3 of 3) pass on the
       final netlist; the scan shift simulation passes on all 16 chains
       (run record "First full sign-off").
   * - E6
     - A core reset alone loses an acknowledged table write and lets the
       credit count double.
     - serious
     - Core-register accesses end with SLVERR in a core reset; the credit
       count is zero and the link stopped after a core reset.
     - bench runs ``test=reset_core`` and ``test=reset_cfg``. Pass at
       230c676.
   * - B1
     - Scaling each distance term needs 32 multipliers a lane.
     - serious
     - Operand scaling: two multipliers a lane.
     - first synthesis: lanes 12,850 cells each at SCALE_W 12, 89,581 in
       all; at RTL freeze 88,650, within the bar of 96,000 (sign-off size
       passes) but over the estimate of 48,000 (run records "First
       placement at SCALE_W 12" and "First full sign-off"). Open for size.
   * - B2
     - llr_credit's counter sits far from its pin.
     - serious
     - llr_credit and hd_* are captured in flops near their pins.
     - sign-off slack in func at the slow corner: llr_credit +111 ps,
       hd_* +202 ps, llr_* outputs +57 ps, hd_ready +238 ps; no port path
       misses at any corner (run record "First full sign-off").
   * - B4
     - Two products in series in one stage miss 1.0 ns.
     - minor
     - Eight-stage lane: stages 2 and 3 multiply, 4 and 5 shift and add.
     - placed timing by stage: stage 1 missed by 42.9 ps from the input
       unit's slot select, which now has a copy for each lane; at sign-off
       no lane endpoint misses (run records "Balanced clock tree" and
       "First full sign-off").

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run, state
   * - R1
     - At stream start D0 D1 data0 the lanes need D0's context before its
       deadlines; after a core reset in mid-stream every later group takes
       its successor's descriptor.
     - serious
     - det_ready holds a group's first beat FIELD_LEAD cycles behind its
       descriptor; after a core reset, data before the second descriptor are
       orphans with zero LLRs (Group framing).
     - bench runs ``test=short_groups`` (stream start) and
       ``test=reset_core`` (steps "core reset in a group", "core reset after
       a descriptor"). Pass at 230c676.
   * - R2
     - Reloading the credit count on a live link lets credits in circulation
       exceed the decoder's buffer.
     - serious
     - Link-stop state after a core reset or a register write; returned
       credits dropped while stopped; the count is loaded when drained.
     - bench run ``test=credits``, with the circulation of credits asserted
       against the decoder's buffer. Passes at 230c676.
   * - R3
     - Feedback as decoded (descrambled) bits meets scrambled LLR signs and
       disagrees half the time.
     - serious
     - Feedback is the transmitted (scrambled) bits (Feedback intake).
     - bench run ``test=records``: the model feeds back the transmitted
       bits. Passes at 230c676.
   * - R4
     - An asynchronous reset edge sampled by running logic can hang the
       AXI4-Lite slave.
     - serious
     - Two plain flops after each synchronizer; only their output is used
       by logic and by the other domain (Resets).
     - bench run ``test=reset_core`` (a core reset during a table read and
       write ends with SLVERR); sign-off crossings pass, reset scheme
       included (run record "First full sign-off").
   * - R5
     - Feedback that returns before the slot ends finds its record still
       WRITING and is dropped.
     - serious
     - END flag in the descriptor; the record closes after the END group.
     - bench run ``test=records``: feedback sent 32 cycles after the END
       group's last beat, in the same slot, is counted. Passes at 230c676.
   * - R6
     - A factor change inside a single-layer record goes unseen and gives a
       wrong update.
     - serious
     - A header is also written when the factor or clip limit changes.
     - bench run ``test=updates`` (step "factor change inside a record"):
       no update. Passes at 230c676.

Faults found after layout
-------------------------

Three faults of the specification and the design were found after
release 1.1 had been laid out. Each was mended in the RTL at the cause.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run, state
   * - F1
     - A slot whose first REC group passes with RECORD_EN clear opens a
       record at a later REC group once RECORD_EN is set, so the record
       holds the end of a code block and its decisions meet the wrong
       LLRs.
     - serious
     - A slot's first REC group uses up its record whatever RECORD_EN is
       (Record, Sampling).
     - bench run ``test=records`` (steps 13 to 15): no record in that
       slot, buffer 0 stays FREE, the next slot is recorded in it.
   * - F2
     - The update divided the measured log ratio of a bin by the bin's
       nominal centre, so the loop settled where the bin's LLRs average the
       centre, which depends on the channel (a third below the calibrated
       factor in one case), and needed three or more updates.
     - serious
     - Each header's segment gets a sum slot with the sums of the LLR
       magnitudes in bins 1 and 2; the update divides by the mean
       magnitude that the record reported in the bin (Update engine).
     - bench run ``test=updates`` (steps 8 to 11: calibrated LLRs from
       factor 2048 give 1088, 1022, 985, 1001, the old rule 917 at the
       second update); model study of the settling on an AWGN channel.
   * - F3
     - A record that closes two cycles after the one before it (a one-PRB
       slot whose last recorded RE is in its first beat) replaced the
       first record's last header word in the writer's one wait register
       before it reached the buffer, so counting read stale headers
       (64-QAM entries counted as 16-QAM, or a layer taken as mixed and
       not updated). A closing sum word was lost the same way behind a
       full one, and when three or four one-PRB records closed back to
       back behind it.
     - serious
     - Header words and sum words wait for the write port in queues of
       four and eight words, more than the two header words and five sum
       words that can wait at once, and a buffer becomes CLOSED only when
       none of its words waits (Record, Format).
     - bench run ``test=records`` (steps 16 to 27): records of every
       modulation, of two headers and of seven headers, each with one to
       three one-PRB records right behind it, and four one-PRB records
       back to back from four free buffers, fed back with the next factors
       read. On the RTL with single wait registers step 18 fails (layer
       5's next factor 553 for 483) and step 23 alone fails (169 for 194);
       with queues of two and three words step 25 fails (TABLE[0] factor
       4095 for 256) and step 26 fails, and with a sum queue of four
       step 26 still fails. Steps 24 and 27 open a record in the cycle
       after the buffer in its turn becomes CLOSED, placed by simulation of
       this design's write schedule, step 27 with each entry of the sum
       queue holding another buffer's word. All pass at 145d08d.
