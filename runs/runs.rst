Runs
====

Each row is one run of the flow. WNS and TNS are setup at the slow corner
with 5% OCV and 30 ps uncertainty, as the flow's own report gives them at
the stage reached; hold is the count of hold violations there. Overflow is
global-route overflow, DRC the detailed router's count. Area is the
standard-cell area that the flow reports.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - SCALE_W
     - stage reached
     - cells
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - trial-16
     - 8fe0541
     - 16
     - floorplan
     - 102,636
     - --
     - --
     - --
     - --
     - --
     - 19,068
     - Trial synthesis at SCALE_W 16
   * - place-12
     - 230c676
     - 12
     - detailed placement
     - 89,581
     - -44.4
     - -170.8
     - 41
     - not run
     - not run
     - 18,215
     - First placement at SCALE_W 12
   * - cts-12
     - 2ca7651
     - 12
     - clock tree, repaired
     - 89,581
     - -113.3
     - -1,246
     - 0
     - not run
     - not run
     - --
     - First clock tree at SCALE_W 12
   * - place-12c
     - f940dc1
     - 12
     - detailed placement
     - 88,650
     - -51.1
     - -183.8
     - 0
     - not run
     - not run
     - 18,282
     - Balanced clock tree
   * - cts-12c
     - f940dc1
     - 12
     - clock tree, repaired
     - 88,650
     - -5.2
     - -12.8
     - 0
     - not run
     - not run
     - --
     - Balanced clock tree
   * - final-12c
     - 8edf002
     - 12
     - GDS, full sign-off
     - 88,650
     - -3.3
     - -9.8
     - 3
     - 0
     - 0
     - 12,339
     - First full sign-off
   * - cts-12d
     - c727cd5
     - 12
     - clock tree, stopped in repair
     - 88,650
     - -107.5
     - --
     - --
     - not run
     - not run
     - --
     - Macro clocks on leaf nets, stopped
   * - final-12d
     - cb15f0f
     - 12
     - GDS, full sign-off
     - 88,650
     - -38.4
     - -441.8
     - 0
     - 0
     - 0
     - 12,538
     - Second full sign-off
   * - cts-13a
     - cb15f0f, trial settings
     - 12
     - clock tree, repaired
     - 88,650
     - +8.9
     - --
     - 0
     - not run
     - not run
     - --
     - Clock tree from the floorplan
   * - cts-13b
     - cb15f0f, trial settings
     - 12
     - clock tree, repaired
     - 88,650
     - +9.7
     - --
     - 0
     - not run
     - not run
     - --
     - Clock tree from the floorplan
   * - cts-13c
     - cb15f0f, trial settings
     - 12
     - clock tree, repaired
     - 88,650
     - +7.2
     - --
     - 0
     - not run
     - not run
     - --
     - Clock tree from the floorplan
   * - cts-13d
     - cb15f0f, trial settings
     - 12
     - clock tree, repaired
     - 88,650
     - -0.9
     - --
     - 0
     - not run
     - not run
     - --
     - Clock tree from the floorplan
   * - final-12e
     - 3e34582
     - 12
     - GDS, full sign-off
     - 91,298
     - -11.1
     - -11.1
     - 0
     - 0
     - 0
     - 12,612
     - Third full sign-off
   * - eco-12f
     - 76ffdce
     - 12
     - ECO on final-12e's routed database, partial sign-off
     - 91,298
     - +16.6
     - 0
     - 0
     - 0
     - 0
     - --
     - ECO by Vt swap
   * - release-12g
     - dfcbbe7
     - 12
     - GDS, full sign-off, SIGNOFF PASS
     - 91,298
     - +16.6
     - 0
     - 0
     - 0
     - 0
     - 12,612
     - Release run
   * - hold-12h
     - 07b6475
     - 12
     - global route, on release-12g's placement
     - 91,298
     - +10.0
     - --
     - 0
     - 0
     - not run
     - --
     - Hold margins by class
   * - release-12i
     - 07b6475
     - 12
     - detailed route, ECO stage not finished
     - 91,298
     - -8.6
     - --
     - 1
     - 0
     - 0
     - --
     - Release 1.1 run
   * - slew-12k
     - 872ac8c
     - 12
     - clock tree and global route, on release-12i's placement
     - 91,298
     - +10.0
     - --
     - 0
     - 0
     - not run
     - --
     - Slew after routing
   * - release-12j
     - 872ac8c
     - 12
     - GDS, full sign-off, SIGNOFF PASS
     - 91,298
     - +2.5
     - 0
     - 0
     - 0
     - 0
     - 12,263
     - Release 1.1
   * - release-12l
     - 8f780fe
     - 12
     - GDS, full sign-off, SIGNOFF FAIL (routing: 2 corner-spacing misses from the ECO stage's routing; idle power 15.49%)
     - 91,298
     - +4.2
     - 0
     - 0
     - 0
     - 0
     - 12,438
     - Release 1.2 and 1.2.1
   * - eco-121
     - b83dde9
     - 12
     - metal-only ECO on release-12l, sign-off FAIL (routing and DRC: corner spacing)
     - 91,298
     - +13.3
     - 0
     - 0
     - 0
     - 0
     - 12,438
     - Release 1.2 and 1.2.1
   * - release-12m
     - 9ea7446, a97a74a
     - 12
     - GDS at 9ea7446; the ECO stage's routing stopped (13 violations after releasing a 58-pin neighbour); ECO stage onward again at a97a74a, sign-off stopped on nets named as cells (``spare_gate_*_hi``, ``*_en``)
     - 91,298
     - +14.7
     - 0
     - 0
     - 0
     - 0
     - 12,448
     - Release 1.2 and 1.2.1, second attempt
   * - trial-12m
     - (database of release-12m, 18 nets renamed)
     - 12
     - trial sign-off, SIGNOFF FAIL (equiv error: 8 spare flops undecided; clocks: 71.2 ps slew at a spare flop); idle 14.84%
     - 91,298
     - +21.4
     - 0
     - 0
     - 0
     - 0
     - 12,448
     - Release 1.2 and 1.2.1, second attempt
   * - ecotrial-12m
     - (trial-12m base), eco/trial_1_2_hold.eco
     - 12
     - metal-only ECO trial, frozen 18 of 18, routing, DRC and LVS pass; equiv and clocks as the base
     - 91,298
     - +21.4
     - 0
     - 0
     - 0
     - 0
     - 12,448
     - Release 1.2 and 1.2.1, second attempt
   * - place-24a
     - 4d54f5b
     - 12
     - tree stage, repair stopped at -249 ps (-287.2 at placement)
     - 95,997
     - -249.4
     - -26,430
     - --
     - not run
     - not run
     - --
     - Record and update fixes
   * - rel-24
     - 4b18adc
     - 12
     - tree stage, repair stopped after 750 passes
     - 95,494
     - -115.5
     - -53,598
     - --
     - not run
     - not run
     - 19,197 (with macros)
     - Record and update fixes
   * - rel-24b
     - ae4e3a6
     - 12
     - detailed route, stopped in the second optimization pass
     - 97,064
     - -70.3 (global route)
     - -551.5
     - 0
     - 0
     - 2,790 (80% of the second optimization pass)
     - --
     - Record and update fixes
   * - rel-24c
     - 11e075b (RTL of d883bee)
     - 12
     - ECO stage stopped: the resizer's reroute left 6 violations
     - 96,504
     - -1.9 (as routed, func)
     - -2.7
     - 0
     - 0
     - 0
     - 20,135 (with macros)
     - Record and update fixes
   * - rel-24d
     - e8159d9 (same routed database)
     - 12
     - SIGNOFF FAIL: clocks (slew 81.7 ps at TT on 10 pins)
     - 96,504
     - +7.9
     - 0
     - 0
     - 0
     - 0
     - 20,135 (with macros)
     - Record and update fixes
   * - rel-24e
     - e2da38c (same routed database)
     - 12
     - sign-off stopped after slack: hold -14.2 ps at FF (2 endpoints)
     - 96,506
     - +7.9
     - 0
     - 2
     - 0
     - 0
     - --
     - Record and update fixes
   * - rel-24f
     - 572fc81 (same routed database)
     - 12
     - sign-off stopped after drc: slack (hold -3.1 ps at FF, 1 endpoint), lvs and drc failed (11 shapes of the database missing from the GDS; M2 and M3 corner spacing and V1 enclosure, thousands of markers) after an extraction ahead of the finish step's writes
     - 96,506
     - +7.9
     - 0
     - 1
     - 0
     - 0
     - --
     - Record and update fixes
   * - rel-24g
     - 1257b21 (same routed database)
     - 12
     - ECO stage: hold 0.0 ps at FF after the clock buffer's flavour; stopped in the finish stage for rel-24h (the same extraction fault as rel-24f)
     - 96,506
     - +7.9
     - 0
     - 0
     - 0
     - 0
     - --
     - Record and update fixes
   * - rel-24h
     - 3f5cdcb (same routed database)
     - 12
     - SIGNOFF PASS (27 checks): setup +7.9 ps SS, hold +0.006 ps FF
     - 96,506
     - +7.9
     - 0
     - 0
     - 0
     - 0
     - --
     - Record and update fixes
   * - rel-24i
     - 4208ca6 (same routed database)
     - 12
     - ECO stage stopped with SIGSEGV in the leaf clock buffer step (reverted in cdfa100)
     - 96,506
     - +7.9
     - 0
     - 0
     - 0
     - 0
     - --
     - Record and update fixes
   * - rel-29a
     - 47c0aa4 (rel-24h's routed database)
     - 12
     - ECO stage: leakage tiers all back on a stale worst slack; its routing stopped on a wire with the tree's non-default rule
     - 96,506
     - +7.6
     - 0
     - 0
     - 0
     - 0
     - --
     - Idle power
   * - rel-29b
     - 47c0aa4, clock step alone (same routed database)
     - 12
     - ECO routing: 4 M2 shorts against held wires after 60 iterations, its design-rule check killed for want of memory
     - 96,506
     - +7.6
     - 0
     - 0
     - 0
     - 4
     - --
     - Idle power
   * - rel-29c
     - b39f6c7, routing continued at 6e190de (rel-24h's routed database)
     - 12
     - ECO stage with the idle power steps: 5 corner-spacing markers after 8 routing rounds; after extraction setup -8.7 ps SS, hold -3.1 ps FF; finished by hand for its power runs
     - 96,506
     - -8.7
     - --
     - 3
     - 0
     - 5
     - --
     - Idle power
   * - rel-30a
     - 1d551a3 (tree stage of 50ffed7; rel-24h's placement)
     - 12
     - SIGNOFF PASS (27 checks): setup +6.9 ps SS, hold +3.3 ps FF; idle power 13.98%, quarter 31.72% of 31.75 mW
     - 100,515 (after the flow)
     - +6.9
     - 0
     - 0
     - 0
     - 0
     - 13,457
     - Idle power
   * - rel-34a
     - bcfd730 (sign-off and scripts at ff29f2e, same RTL and flow)
     - 12
     - SIGNOFF PASS (27 checks): setup +12.2 ps SS, hold +2.4 ps FF; idle power 13.52%, quarter 31.32% of 31.74 mW; from a clean clone with an empty build
     - 101,658 (after the flow)
     - +12.2
     - 0
     - 0
     - 0
     - 0
     - 13,664
     - Record write queues
   * - rel-40a
     - 14fdf20, ECO stage again at fa18a4b (sign-off and scripts at fa18a4b, same RTL); metal-only ECO of 3222c16
     - 12
     - SIGNOFF FAIL (25 checks pass): hold -3.7 ps FF (two scan paths), core_clk port registers 65.7 ps of 50 at SS; after the metal-only ECO record_queue_hold SIGNOFF FAIL (27 checks pass), hold +3.3 ps FF, port registers unchanged; idle power 13.93%, quarter 31.59% of 32.26 mW
     - 105,136 (after the flow)
     - +10.1
     - 0
     - 2
     - 0
     - 0
     - 14,265
     - Record queue depths
