Release run
===========

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
dfcbbe7, in an empty build folder, eight threads: synthesis to GDS with
the ECO stage in ``make flow-route``, the complete sign-off run, and the
project's own scripts (scan shift, four-state check, final figures, clock
report, power reports). The flow's first stages (synthesis to the clock
tree) were started from 79a4b55, whose inputs to those stages are the same
files; the checkout was brought to dfcbbe7 before detailed routing, which
changed only the ECO stage, the make rule that runs it and documents. The
database after the clock tree equals that of the run "Third full sign-off"
bit for bit (the same md5), and detailed routing followed the same course
(19,093 violations after its first pass, none at the end).

Then ``signoff run signoff/dmap.toml --release`` and ``make views``,
``make views-check`` and ``make views-check-demo`` from the same database,
the views with the writers of commit ec2dec3 (see below).

Stage times
-----------

From the flow's own log summary (seconds): synthesis 328, floorplan 87,
placement 499, clock tree 693, global route 707, detailed route 6,571
(peak 31.6 GB; a partial sign-off run of the run "ECO by Vt swap" shared
the machine for its first 40 minutes), ECO stage 95 after an extraction
session of about 4 minutes, fill, final report and GDS merge 324. The
sign-off run took about 25 minutes (its longest check, mutants, 1,455 s),
the three 20,000-cycle power runs about 5 minutes each.

What the tools said
-------------------

.. code-block:: text

   [INFO FLW-0920] eco before slow: setup -11.1 ps (1 failing), hold 20.1 ps (0 failing), over slew 0, cap 0, fanout 0
   [INFO FLW-0929] eco: Vt round 1, 41 cells swapped, setup 9.0 ps
   [INFO FLW-0929] eco: Vt round 2, 5 cells swapped, setup 11.6 ps
   [INFO FLW-0921] eco: 46 cells swapped to a faster Vt, nothing else to repair, the routing stays as it is
   [INFO FLW-0925] eco: 0 cells added, 46 resized, 0 nets rerouted in 95 s

   PASS  slack        42 of 42 items passed
         setup/func/SS   0.016585 ns, u_lane_3/g_bit[0].g_sign.s4_p[3]$_DFF_P_/QN to u_lane_3/g_bit[0].s5_high[18]$_DFF_P_/D
         hold/func/FF    0.006103 ns, hd_tag[2] to u_stats/capture_tag[2]$_DFFE_PP_/D
   PASS  clocks       16 of 16 items passed   (slew 56.9 ps at TT; port registers 34.7 ps of 50 on core_clk)
   PASS  ir           2 of 2 items passed     (VDD 1.193%, VSS 1.219%, at counter bank 2)
   PASS  mutants      2 of 2 items passed     (27 of 30, 19 of 20)
   SIGNOFF PASS dmap: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   chain  0 length  575 inverting: PASS (101 bits)   ... 16 of 16 chains pass
   11 control outputs known after reset: PASS
   PASS slvt share: 27.9% of 96443 standard cells (limit 35%)
   PASS core_clk port registers: largest deviation 34.7 ps (limit 50 ps)
   PASS cfg_clk port registers: largest deviation 3.2 ps (limit 100 ps)
   core_clk registers: 8637 sinks, insertion 308.2 to 387.4 ps (mean 347.6), skew 79.2 ps    (slow)
   core_clk registers: 8637 sinks, insertion 223.1 to 286.1 ps (mean 251.4), skew 62.9 ps    (typical)
   hold buffers: 4994, scan shift (Q to SI) 4266, macro inputs 0, other functional 728

   | run | cycles | standard cells (mW) | share of full load | limit | verdict |
   | full load | 20118 | 32.114 | 100.00% | | |
   | idle | 20118 | 4.539 | 14.13% | 15% | pass |
   | quarter load | 20118 | 10.274 | 31.99% | 40% | pass |

The release run, ``signoff run signoff/dmap.toml --release --out
build/signoff-release`` on the same database:

.. code-block:: text

   PASS  record       18 of 18 items passed
   SIGNOFF PASS dmap: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` is not applicable in the clean checkout because the locked
originals are not beside it; ``signoff lock`` in the working copy passes.

The views
---------

The first ``make views-check`` on this database failed four items, all in
shift mode: OpenSTA's slack on the views was 6.8 to 10.8 ps from
sign-off's (setup at SS +6.8, hold at SS +10.8, setup at FF +7.1). The
views' shift constraints took their port budgets from a reference
register other than sign-off's: the writer read the kit's clock gates,
whose only rising arc OpenSTA drops with ``scan_en`` held at 1, so the
mean clock arrival was taken over the registers outside the gated
branches. Sign-off and the read-back check read the gates without that
condition. Commit ec2dec3 gives the writers the same library copies
(one procedure, ``flow/gate_liberty.tcl``, for both), and the views were
built again. Then every item of ``make views-check`` passed:

.. code-block:: text

   PASS pins netlist in lef: 580 of 580 found
   PASS area dmap_slow.lib: 34537.5414 um2 against the LEF size 227.61 x 151.74 = 34537.5414 um2
   PASS gds size: bounding box 227.61 x 151.74 um at (0, 0), LEF 227.61 x 151.74 um, 0 um apart
   PASS slack func slow setup: 0.0166 ns, sign-off 0.0166 ns, +0.0 ps apart (at most 5)
   PASS slack func fast hold: 0.0059 ns, sign-off 0.0061 ns, -0.2 ps apart (at most 5)
   PASS slack shift slow setup: 5.6300 ns, sign-off 5.6299 ns, +0.1 ps apart (at most 5)
   PASS slack shift slow hold: 0.0213 ns, sign-off 0.0213 ns, -0.0 ps apart (at most 5)
   PASS slack shift fast hold: 0.0059 ns, sign-off 0.0061 ns, -0.2 ps apart (at most 5)

and ``make views-check-demo`` saw the spoiled LEF, GDS and report fail.
