Runs
====

Each row is one run of the flow that decided something. Figures are at the
slow corner (1.08 V, 125 C) with the grade derates and uncertainty, with
placement parasitics where the stage is placement and sign-off's extraction
where it is routing. Hold, overflow and DRC count need a clock tree and
routing.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cells, area
   * - lane-c6-place
     - 6022769 (CONTEXTS = 6)
     - tqm_lane
     - detailed placement
     - -8.295
     - -2,256
     - not run
     - not run
     - not run
     - 76,688 mapped cells
   * - top-c6-place
     - 6022769
     - tqm_top
     - detailed placement
     - -3.585
     - -218
     - not run
     - not run
     - not run
     - 12,726 own cells
   * - lane-c4-place
     - 9dc0074 (CONTEXTS = 4)
     - tqm_lane
     - detailed placement
     - -7.410
     - -9,203
     - not run
     - not run
     - not run
     - 64,674 mapped cells, core 2,118.7 x 1,326.8 um, 51.0% placed

   * - lane-c4-place-b
     - 3753201 (flow f454ec1, lane RTL a3be0e1)
     - tqm_lane
     - detailed placement
     - -2.17
     - -928
     - not run
     - not run
     - not run
     - 80,181 placed cells, 53.4% placed
   * - top-c4-place
     - 3753201
     - tqm_top
     - detailed placement
     - +0.50
     - 0
     - not run
     - not run
     - not run
     - 23,182 own placed cells
   * - lane-c4-route
     - 8dfc18e (lane RTL a3be0e1)
     - tqm_lane
     - GDS, sign-off
     - -1.90
     - -1,300
     - -0.26 (27 endpoints)
     - 0
     - 0 (router)
     - 84,207 cells, 56.5% routed
   * - lane-c4-route-b
     - 247ea21 (lane RTL 49147b9)
     - tqm_lane
     - global route (detailed route stopped in its first optimization pass)
     - -1.60
     - -634
     - -0.13
     - 0
     - not run
     - 70,573 placed cells after the tree and repair

   * - lane-c4-place-c1
     - b23a896 (flow c656beb)
     - tqm_lane
     - detailed placement
     - -1.688
     - -515
     - not run
     - not run
     - not run
     - 55,477 synthesized cells without buffers, 72,013 placed cells, 52% placed
   * - lane-c4-place-c2
     - bcc401c (flow c656beb)
     - tqm_lane
     - detailed placement
     - -1.485
     - -481
     - not run
     - not run
     - not run
     - 52,866 synthesized cells without buffers, 67,829 placed cells, 51.9% placed
   * - lane-c4-place-c3
     - f786789 (flow c656beb)
     - tqm_lane
     - detailed placement
     - -1.522
     - -162
     - not run
     - not run
     - not run
     - 53,604 synthesized cells without buffers, 68,204 placed cells, 51.7% placed
   * - lane-c4-place-c4
     - c743a1b (flow c656beb)
     - tqm_lane
     - detailed placement
     - -4.563
     - -1,679
     - not run
     - not run
     - not run
     - 52,087 synthesized cells without buffers, 65,664 placed cells, 51.7% placed
   * - lane-c4-place-c5
     - 49147b9 (flow c656beb)
     - tqm_lane
     - detailed placement
     - -0.998
     - -187
     - not run
     - not run
     - not run
     - 52,040 synthesized cells without buffers, 65,648 placed cells, 51.5% placed
   * - lane-c4-place-c6
     - 7d95b70, reverted (flow c656beb)
     - tqm_lane
     - detailed placement
     - -1.259
     - -302
     - not run
     - not run
     - not run
     - 52,470 synthesized cells without buffers, 66,272 placed cells, 51.6% placed
   * - lane-c4-place-d0
     - 49147b9 (flow 63de72b), repeat of c5
     - tqm_lane
     - detailed placement
     - -0.998
     - -187
     - not run
     - not run
     - not run
     - 65,648 placed cells, as c5
   * - lane-c4-place-x1
     - 49147b9 with the link data gates of 04b9a18, not committed
     - tqm_lane
     - detailed placement
     - -4.006
     - -818
     - not run
     - not run
     - not run
     - 65,821 placed cells
   * - lane-c4-place-d1
     - b4d5908 (flow 63de72b)
     - tqm_lane
     - detailed placement
     - -2.772
     - -375
     - not run
     - not run
     - not run
     - 66,069 placed cells
   * - lane-c4-place-d2
     - 04b9a18 (flow 63de72b)
     - tqm_lane
     - detailed placement
     - -5.054
     - -1,614
     - not run
     - not run
     - not run
     - 66,082 placed cells
   * - lane-c4-place-d3
     - 3ae4a98 (flow 63de72b)
     - tqm_lane
     - detailed placement
     - -2.608
     - -262
     - not run
     - not run
     - not run
     - 63,853 placed cells
   * - lane-c4-place-d4
     - f99f4fb (flow 63de72b)
     - tqm_lane
     - detailed placement
     - -3.575
     - -337
     - not run
     - not run
     - not run
     - 63,460 placed cells
   * - lane-c4-place-d5
     - 524e12d (flow 63de72b)
     - tqm_lane
     - detailed placement
     - -3.126
     - -284
     - not run
     - not run
     - not run
     - 63,961 placed cells
   * - lane-c4-place-d6
     - 967ad43 (flow 63de72b)
     - tqm_lane
     - detailed placement
     - -1.949
     - -194
     - not run
     - not run
     - not run
     - 63,789 placed cells
   * - lane-c4-place-d7
     - 24d5d15 (flow 63de72b)
     - tqm_lane
     - detailed placement
     - -1.523
     - -165
     - not run
     - not run
     - not run
     - 51,850 synthesized cells without buffers, 63,834 placed cells
   * - lane-c4-place-d8
     - fa1c29c, reverted (flow 63de72b)
     - tqm_lane
     - detailed placement
     - -4.231
     - -299
     - not run
     - not run
     - not run
     - 63,445 placed cells

   * - top-c4-clock
     - 37ea605 (placed partition views)
     - tqm_top
     - clock tree and repair
     - 0.00
     - 0
     - -1.51 (output ports against the mean arrival)
     - not run
     - not run
     - 25,602 own cells, skew 3.30 ns
   * - top-c4-groute
     - 37ea605 (placed partition views)
     - tqm_top
     - global route, antenna round not finished
     - -0.72
     - -7.12
     - -0.46
     - 14,123
     - not run
     - 116 nets across the lower partitions
   * - lane-c4-route-2
     - 18f417c (gated scan outputs, clock wires on Metal4 and Metal5)
     - tqm_lane
     - global route (detailed route not finished when recorded)
     - -2.57
     - -1,793
     - -0.20
     - 0
     - not run
     - 84,170 cells after the tree

   * - lane-c4-place-e0
     - c3bbe9e (lane RTL of 49147b9, setup repair at placement)
     - tqm_lane
     - detailed placement
     - -1.092
     - -63.7
     - not run
     - not run
     - not run
     - 65,936 cells after repair
   * - lane-c4-place-e1
     - 24d5d15 (timing rework), setup repair at placement
     - tqm_lane
     - detailed placement
     - -0.456
     - -34.3
     - not run
     - not run
     - not run
     - 64,005 cells after repair
   * - lane-c4-place-e2
     - 24d5d15, a second setup repair after legalizing
     - tqm_lane
     - detailed placement
     - -0.460
     - -24.6
     - not run
     - not run
     - not run
     - 64,171 cells after repair
   * - lane-c4-route-c
     - d67904a (lane RTL of 49147b9)
     - tqm_lane
     - GDS, routed views, whole sign-off (FAIL: slack, fanout, capacitance)
     - -0.765
     - -166
     - -0.143
     - 0
     - 0 (DRC and LVS pass)
     - 70,200 cells, 55.6% of the core with memories
   * - lane-c4-route-d
     - 5b5e847 (timing rework, clock fanout split, hold margin 0.2 ns)
     - tqm_lane
     - global route
     - -1.37
     - -350
     - -0.17
     - 0
     - not run
     - 70,928 cells, 1,079,514 um2 after the tree
   * - lane-c4-route-d, routed
     - 5b5e847
     - tqm_lane
     - detailed route, GDS, whole sign-off (FAIL: setup, hold, slew,
       capacitance)
     - -1.183
     - -178
     - -0.012
     - 0
     - 0 (DRC and LVS pass)
     - 70,972 cells
   * - lane-c4-route-d, ECO 1
     - df3b7de (slow ECO round)
     - tqm_lane
     - ECO round routed; layout checks of sign-off fail on 424 open clock
       nets, run stopped
     - -0.495 (repair's estimate)
     - -22.3
     - +0.043 (repair's estimate)
     - 0
     - 0 router violations, 424 opens
     - 70,978 cells
   * - lane-c4-route-d, ECO 2
     - 2fc2de2 (clock network kept out)
     - tqm_lane
     - ECO round routed with 0 router violations, stopped in its antenna
       round (ODB-0373), no database
     - -0.495 (repair's estimate)
     - -22.6
     - +0.043 (repair's estimate)
     - 0
     - not run
     - 70,980 cells
   * - lane-c4-route-d, ECO 3
     - fc95588 (clock network freed before routing)
     - tqm_lane
     - slow round routed with 0 router violations; routing check of
       sign-off fails on 425 open trunk nets; fast round stopped (DRT-0206)
     - -0.495 (repair's estimate)
     - -22.6
     - +0.043 (repair's estimate)
     - 0
     - 0 router violations, 425 opens
     - 70,980 cells
   * - lane-c4-route-d, ECO 4
     - 80e8bb4 (trunk nets routed again from their guides)
     - tqm_lane
     - slow round routed, one antenna round
     - -0.495 (repair's estimate)
     - -22.6
     - +0.043 (repair's estimate)
     - 0
     - 0 router violations; routing check of sign-off passes
     - 70,980 cells
   * - top-c4-groute-b
     - 4b7f769 (routed views of lane-c4-route)
     - tqm_top
     - global route
     - -1.14
     - -41.7
     - -0.94
     - 0
     - not run
     - 0 nets across partitions, 335 of 435 trunks on the double rule
   * - top-c4-route-b
     - 4b7f769 (routed views of lane-c4-route)
     - tqm_top
     - detailed route, stopped in its fourth pass
     - not run
     - not run
     - not run
     - 0
     - 6,937 (router, third pass)
     - 28,005 cells before fillers
   * - top-c4-groute-c
     - 252d168 (routed views of the reworked lane RTL)
     - tqm_top
     - global route, antenna reroute stopped
     - -0.63
     - -28.0
     - -0.73
     - 63
     - not run
     - 0 nets across partitions, 382 of 479 trunks on the double rule
   * - top-c4-groute-d
     - 01b77a6 (routed views of lane-c4-route-c)
     - tqm_top
     - global route with repair on its parasitics
     - -0.24
     - -7.4
     - -0.03
     - 0
     - not run
     - 0 nets across partitions, 388 of 474 trunks on the double rule, 28,648 cells
   * - top-c4-route-d
     - 01b77a6 (routed views of lane-c4-route-c)
     - tqm_top
     - detailed route, stopped in its third pass
     - not run
     - not run
     - not run
     - 0
     - 5,309 (router, second pass)
     - violations in the strip at x = 1,600 to 2,400 um and in the lower channels
   * - top-c4-route-e
     - 619cfde (routed views of lane-c4-route-c)
     - tqm_top
     - fill and GDS, with antenna repair on the routed wires
     - -0.71
     - -13.2
     - -0.13
     - 0
     - 0 (router); deck not run
     - 5 nets over the antenna ratio, 93,617 fillers
   * - top-c4-groute-e
     - fccace3 (routed views of lane-c4-route-d)
     - tqm_top
     - global route with repair on its parasitics
     - -0.34
     - -7.4
     - -0.04
     - 0
     - not run
     - 0 nets across partitions, 4 nets over the antenna ratio
   * - lane-cts-e1
     - c142288 (placed database of lane-c4-route-d)
     - tqm_lane
     - clock tree with repair, memories balanced
     - -0.680
     - -58.4
     - -0.042 (1 endpoint)
     - not run
     - not run
     - 68,140 cells, 1,012 hold buffers
   * - lane-cts-e2
     - c60a76d (placed database of lane-c4-route-d)
     - tqm_lane
     - clock tree with repair, memories left early
     - -0.712
     - -55.5
     - +0.109
     - not run
     - not run
     - 67,921 cells, 878 hold buffers
   * - top-c4-groute-f
     - 8d3c787 (routed views of lane-c4-route-d)
     - tqm_top
     - global route with repair on its parasitics, memory outputs buffered
     - -0.34
     - -7.4
     - -0.04
     - 0
     - not run
     - 0 nets across partitions, 32 memory output buffers, 28,712 cells
   * - top-c4-route-f
     - 8d3c787 (routed views of lane-c4-route-d)
     - tqm_top
     - fill and GDS, antenna rounds in the routing session
     - -1.087
     - -17.3
     - -0.378
     - 0
     - 0 (router); deck not run
     - no open net; 3 nets over the antenna ratio; sign-off without the deck (build/signoff/top_p4)
   * - top-c4-groute-g
     - 8704a0e (views of lane-c4-route-e before its ECO round)
     - tqm_top
     - global route with the tree balanced again on its estimate, root
       branch raised to u_lane2, repair, partition outputs and clock pins
       buffered
     - 0.00
     - 0.00
     - +0.05
     - 26 before repair; 7 gcells one track over after it
     - not run
     - 0 nets across partitions, 12 antenna nets, 19 slew pins on scan-out
       paths, 28,417 cells
   * - top-c4-route-g
     - 8704a0e (views of lane-c4-route-e before its ECO round)
     - tqm_top
     - first detailed route, stopped at the deadline before it ended
     - not run
     - not run
     - not run
     - as top-c4-groute-g
     - router 25 violations after pass 12
     - no routed database; no fill, GDS or sign-off
   * - top-c4-groute-h0
     - c401481 (views of lane-c4-route-e before its ECO round, build/p5)
     - tqm_top
     - global route with the memory row's corner kept free, south pins
       east of it, edge pins four tracks apart, port connections steered
     - -0.02
     - -0.02
     - +0.02
     - 0 gcells over at the end (per layer 4 on Metal4)
     - not run
     - no slew or load violation, 9 antenna nets, 145 nets above the
       results memory's corner (160 in top-c4-groute-g)
   * - top-c4-groute-h
     - c401481 (views of lane-c4-route-f after its first ECO round,
       build/p6)
     - tqm_top
     - global route as top-c4-groute-h0
     - -0.16
     - -0.16
     - +0.05
     - 90 after the first route; 7 gcells one track over at lane 0's
       observed pins at the end
     - not run
     - no slew or load violation, 8 antenna nets, 28,916 cells,
       468,801 um2
   * - top-c4-route-h
     - c401481 (views of lane-c4-route-f after its first ECO round,
       build/p6)
     - tqm_top
     - detailed route (0 violations after 11 passes, 62 min on six
       threads), three antenna rounds, fill, GDS with the partition after
       its second ECO round
     - -0.798 at sign-off (-0.41 on the flow's extraction), -0.712 flat
     - -18.0 at sign-off
     - -0.205 at slow and -0.033 at fast (sign-off), -0.219 flat
     - 7 gcells (as top-c4-groute-h)
     - 0 (router); deck not run
     - sign-off without the deck (build/signoff/top_p6): 15 checks pass;
       antenna 1 net, slew 24 pins, clock slew 1 pin, LVS inside the
       partition; flat timing in build/flat_timing_p6
   * - top-c4-route-h-eco
     - 11dad01 (repair after routing of top-c4-route-h, build/p7; the
       slow round ran before the antenna split was added)
     - tqm_top
     - repair rounds at slow and fast on the routed database, fill, GDS,
       routed views; sign-off without the deck (build/signoff/top_p7); a
       whole run (build/signoff/top_p7_whole) stopped in the DRC deck
     - +0.084 at sign-off (+0.052 on the round's own extraction)
     - 0.00 at sign-off
     - -0.019 at slow (2 endpoints), +0.043 at fast (sign-off)
     - as top-c4-route-h
     - 0 router violations, 0 antenna nets; deck not finished
     - 16 checks pass without the deck; slew 4 pins (0.833 ns), port skew
       0.538 ns, LVS inside the partition; 29,422 cells, 473,636 um2
       before the last antenna round
   * - lane-c4-route-e
     - 75d2392 (RTL with the S2 root enable, rebuffer chains taken out,
       tree of lane-cts-e)
     - tqm_lane
     - ECO rounds, fill, GDS, routed views and whole sign-off
       (build/signoff/lane_full): 24 checks pass, DRC and LVS among them;
       fails setup, port skew (0.532 ns), memory loads and slew
     - -0.854 placed, -0.89 after the tree, -1.64 at global route, -0.988
       at sign-off after the ECO rounds
     - -78.4 placed, -93.1 after the tree, -276 at global route, -79.9 at
       sign-off
     - +0.06 after the tree, -0.16 at global route, passes at sign-off
     - 0
     - 0 (router and sign-off's deck)
     - 68,651 cells, 1,056,420 um2 after the slow ECO round
   * - lane-c4-place-f0
     - 4d87291 (RTL of lane-c4-route-e, placed again, three threads)
     - tqm_lane
     - detailed placement
     - -0.854
     - -78.4
     - not run
     - not run
     - not run
     - 64,486 cells, 926,168 um2 after repair
   * - lane-c4-place-f1
     - 2f151b4 (S12 error energy and aided product without carry chains,
       two threads)
     - tqm_lane
     - setup repair, stopped
     - -4.40 after the first setup repair
     - -753 after the first setup repair
     - not run
     - not run
     - not run
     - 67,843 cells, 962,554 um2 after the first setup repair
   * - lane-c4-place-f2
     - 8c63440 (S12 error energy alone, one thread)
     - tqm_lane
     - setup repair, stopped
     - -7.11 after the first setup repair
     - -1,501 after the first setup repair
     - not run
     - not run
     - not run
     - 66,097 cells, 950,381 um2 after the first setup repair
   * - lane-c4-place-f3
     - 234c212 (as f1, with the reference pair copied into s13_err, two
       threads)
     - tqm_lane
     - global route
     - -0.383 placed, -0.64 after the tree, -1.28 at global route
     - -7.19 placed, -30.6 after the tree, -148 at global route
     - +0.08 after the tree, -0.51 at global route
     - 0
     - not run
     - 66,741 cells, 945,625 um2 after repair; 71,109 cells,
       1,079,974 um2 after the tree
   * - lane-c4-route-f
     - e4f1178 (RTL of commit 234c212, chain rounds at placement, 24
       balance buffers, memory outputs buffered at global route); second
       ECO round on f7d63d3 (false paths between context sums, no weak
       buffers in the round's repairs); third ECO round on 3b12436
       (estimated round, then sizing on extracted wires)
     - tqm_lane
     - three ECO rounds, fill, GDS, routed views and whole sign-off after
       each (build/signoff/lane_full, stopped after 46 minutes, lane_full2
       and lane_full3); fails setup, size and, after the third, slew at 4
       pins
     - -0.254 placed, -0.64 after the tree, -1.23 at global route, -0.882
       extracted after routing, -0.720 at sign-off after the first round,
       -0.301 after the second, -0.282 after the third
     - -3.94 placed, -147 at global route, -70.1 extracted, -18.86, -5.82
       and -4.24 at sign-off
     - +0.08 after the tree, +0.02 at global route, -0.062 extracted,
       passes at sign-off (+0.005 ns at fast)
     - 0
     - 0 router violations; 0 at sign-off's deck after the second round
     - 71,186 cells, 1,081,225 um2 after global route; 54,856 cells at
       the size check (at most 54,000)
   * - lane-size-base
     - a236a9f (main, Kogge-Stone adders, no folding)
     - tqm_lane
     - global route
     - -0.111 placed, -0.67 after the tree, -1.06 at global route
     - -1.19 placed, -38.8 after the tree, -161 at global route
     - +0.02 after the tree, +0.07 at global route
     - 0
     - not run
     - 71,285 cells, 1,082,368 um2 after global route; 54,856 cells at
       the size check
   * - lane-size-fold
     - ee2a0c7 (inverters folded into their drivers after synthesis)
     - tqm_lane
     - global route
     - -0.151 placed, -0.14 after the tree, -0.81 at global route
     - -0.53 placed, -0.42 after the tree, -48.8 at global route
     - +0.16 after the tree, +0.06 at global route
     - 0
     - not run
     - 68,808 cells, 1,065,539 um2 after global route; 52,851 cells at
       the size check
   * - lane-c4-route-g
     - b91b2f7 (the build of lane-size-fold, detailed routing on eight
       threads from its global route); ECO rounds with commit 62f83c7
     - tqm_lane
     - detailed route with one antenna round (5,412 s), ECO rounds
       (estimated, sized in one pass, fast), fill, GDS, views; whole
       sign-off (build/signoff/lane_g)
     - -0.81 at global route, -0.23 extracted after routing, -0.141 at
       sign-off (2 endpoints, u_rotator)
     - -48.8 at global route, -0.71 extracted, -0.20 at sign-off
     - +0.023 at fast (sign-off)
     - 0
     - 0 router violations, DRC clean (deck 5,818 s), LVS clean
     - 24 checks pass; 68,861 cells, 1,067,381 um2; 52,851 cells at the size
       check
   * - lane-c4-route-g2
     - fd5c5b8 (lane-c4-route-g's routed database, build/fj; the sizing
       round in passes on extracted wires)
     - tqm_lane
     - ECO rounds again, fill, GDS, views; sign-off (build/signoff/lane_g2)
       stopped in the DRC deck
     - +0.002 on the flow's extraction, -0.007 at sign-off (1 endpoint,
       u_rotator turn10[9] to r_q[19])
     - -0.007 at sign-off
     - met at every corner (sign-off)
     - 0
     - 0 router violations; deck not finished
     - slack the only miss among the checks that ended; 68,861 cells
   * - lane-c4-route-g3
     - e69a2f5 (lane-c4-route-g2's database, build/fk; weak buffers taken
       off the last paths)
     - tqm_lane
     - weak-buffer stage, fill, GDS, views; whole sign-off
       (build/signoff/lane_g3)
     - +0.033 at sign-off (+0.04 on the flow's extraction)
     - 0.00 at sign-off
     - +0.024 at fast (sign-off)
     - 0
     - 0 router violations, DRC clean (deck 3,861 s), LVS clean
     - SIGNOFF PASS, 27 checks; 68,855 cells, 1,067,030 um2; 52,851 cells
       at the size check
   * - top-c4-route-h-eco2
     - 5c50833 and c64ee0b (rule-based repair after routing, build/p9; the
       skew, fast and last rounds on the repaired top of top-c4-route-h-eco)
     - tqm_top
     - repair rounds, fill, GDS; sign-off without the deck
       (build/signoff/top_p9)
     - +0.087 at sign-off
     - 0.00
     - +0.042 at slow, +0.041 at fast (sign-off)
     - as top-c4-route-h
     - 0 router violations; deck not run
     - 17 checks pass without the deck; slew 2 pins (0.8014 ns), port skew
       0.405 ns, LVS inside the partition
   * - top-c4-route-i
     - 7b38fee to top-route, c64ee0b and c5230b1 for the repair (build/p8,
       on the views of lane-c4-route-g)
     - tqm_top
     - floorplan to detailed route (8,959 s), four repair rounds, fill,
       GDS; sign-off without the deck (build/signoff/top_p8); flat timing
     - +0.093 at sign-off, +0.202 flat
     - 0.00
     - +0.040 at fast, +0.054 at slow (sign-off)
     - 0
     - 0 router violations, 0 antenna nets; deck not run
     - 16 checks pass without the deck; slew 5 pins at the clock port
       (0.939 ns), IR drop 2.07% at VSS, LVS inside the partition; 29,289
       cells, 469,062 um2
   * - top-c4-route-i-eco
     - 7746c54 (build/p10, from the detailed route of top-c4-route-i, on
       the views of lane-c4-route-g3)
     - tqm_top
     - strap vias, four repair rounds, fill, GDS; whole sign-off
       (build/signoff/top_p10, with --record); flat timing
     - +0.104 at sign-off, +0.151 flat
     - 0.00
     - +0.022 at slow, +0.047 at fast (sign-off); -0.004 flat at slow,
       inside the top
     - 0
     - DRC passes (4,717 s), LVS passes, 0 router violations
     - SIGNOFF OPEN tqm_top: 29 checks pass, open only on the mutant bar
       (tool row); VSS drop 0.38%, no slew pin over; 29,300 cells,
       469,235 um2
   * - lane-trunks-reroute (trial)
     - 0e15c94 with flow/trials/trunk_reroute.tcl (a copy of
       lane-c4-route-g3's build, build/fl)
     - tqm_lane
     - trunk wires taken off after the repair rounds and routed again, four
       passes held to Metal4 and Metal5, then the whole stack; stopped
     - not timed
     - not timed
     - not timed
     - not rerun
     - 754 router violations when stopped (4,325 s)
     - not converging; record Clock trunks off their layers
   * - top-trunks-reroute (trial)
     - 0e15c94 with flow/trials/trunk_reroute.tcl (a copy of
       top-c4-route-i-eco's build, build/p11)
     - tqm_top
     - as lane-trunks-reroute, held to Metal4 to TopMetal1; stopped
     - not timed
     - not timed
     - not timed
     - not rerun
     - 779 router violations when stopped (4,283 s)
     - not converging; record Clock trunks off their layers
   * - lane-trunks-first (trial)
     - 0e15c94 with flow/trials/trunk_first.tcl (global route of
       lane-c4-route-g3)
     - tqm_lane
     - trunks and nets on the rule routed alone, held to Metal4 and Metal5
     - not timed
     - not timed
     - not timed
     - not rerun
     - 0 router violations on the 558 nets (3 min 9 s), then 0 after the
       rest was routed in a session of its own (54 min 47 s)
     - trunk check PASS on the held route, 469 pieces after the rest was
       routed; record Clock trunks off their layers
   * - top-trunks-first (trial)
     - 0e15c94 with flow/trials/trunk_first.tcl (global route of
       top-c4-route-i)
     - tqm_top
     - as lane-trunks-first, held to Metal4 to TopMetal1
     - not timed
     - not timed
     - not timed
     - not rerun
     - 0 router violations on the 414 nets (1 min 35 s; 5 min 27 s at two
       threads with the rule on every trunk)
     - trunk check: no piece off the trunk layers, 50 trunks without the
       rule; PASS with the rule given to them first; the rest not routed;
       record Clock trunks off their layers
   * - lane-c4-route-h
     - 626d7a8, b0d10e3 and 6cb2717 (three starts, trunks laid first and
       held; build size/g4, from the global route of lane-c4-route-g3);
       80f66dc (repair rounds); 0b97559 (clearance stage by hand, fill,
       GDS, views, sign-off)
     - tqm_lane
     - first start: stopped at the end of the first route of the rest
       (segmentation fault writing pin access); second: detailed route and
       antenna rounds, then the first repair round stopped in
       ``repair_timing`` (RSZ-0074); third: trunk stage (1,137 s) and
       detailed route stage (3,658 s) ended, and the first repair round
       stopped again on the same RSZ-0074 after 60 s; fourth: the repair
       rounds with the placement estimate kept for rebuffering (1,135, 949,
       43 and 728 s), then sign-off FAIL on 36 shorts and 102 spacing
       violations at the trunks' unheld patches; the clearance stage
       (11 min) repaired those 138, and fill, GDS, views and sign-off
       followed
     - +0.004 at sign-off (-0.411 on the estimate before the first repair
       round)
     - 0.0 at sign-off
     - +0.018 at sign-off
     - as lane-c4-route-g3
     - sign-off DRC (4,166 s), LVS and routing PASS after the clearance
       stage; FAIL before it (M2.b 85, M3.b 5, M4.b 12, 36 shorts)
     - SIGNOFF PASS tqm_lane (build signoff/lane_g4b, 28 checks, 69 min);
       trunk check PASS (558 trunks, no piece off Metal4 and Metal5); scan
       chains PASS; cell area 1,066,990 um2; record Clock trunks off their
       layers
   * - top-c4-route-j
     - 626d7a8, b0d10e3 and 6cb2717 (three starts, as lane-c4-route-h;
       build p12, from the global route of top-c4-route-i, on the views of
       lane-c4-route-g3); b3ab373 (detailed route stage); 598199a (repair
       rounds, clearance, fill, GDS)
     - tqm_top
     - first start: stopped as lane-c4-route-h's; second: detailed route,
       stopped by hand in its second antenna round for the guide fix;
       third: trunk stage (658 s) and first route of the rest, stopped by
       hand in the first antenna round; fourth: detailed route stage
       (8,680 s, three antenna rounds), repair rounds (the first stopped on
       DPL-0033 and was made again), clearance, fill and GDS
     - +0.069 on the flow's extraction after the repair rounds
     - 0.0 there
     - +0.054 at slow, +0.051 at fast there
     - as top-c4-route-i
     - 0 router violations, 0 antenna nets
     - trunk check 4 failures, all on the clock port's net ``clk`` (no
       rule, 4.3 to 6.2 um on Metal2 and Metal3), the 173 trunks on their
       layers and rule; chains PASS; sign-off's routing check PASS and
       clocks check FAIL on port skew (0.741 ns at slow, 0.541 ns at
       typical, over 0.5; ``--only routing,clocks``, build
       signoff/top_p12_part); not signed off whole; record Clock trunks off
       their layers
   * - lane-trunks-held-eco (trial)
     - 6cb2717's ``flow/scripts/eco.tcl`` on a copy of lane-c4-route-h's
       second-start route, its guides put back in order
     - tqm_lane
     - one sizing repair round on extracted wires with the trunks held
       (setup and hold, slow corner, four threads, 25 min)
     - -0.224 before, +0.046 after sizing (flow's extraction)
     - not timed
     - +0.095 before (flow's extraction)
     - as lane-c4-route-g3
     - 0 router violations (120 nets routed again, 9 min 47 s), 0 antenna
       nets
     - trunk check PASS (558 trunks, trunk wire as on the first route);
       record Clock trunks off their layers

   * - lane-c4-route-i
     - 50accf3 (RTL of the loop and start mends; stages to the clock
       tree), 4f06c26 and 539d58d (global route to repair rounds),
       e21f783 (last-paths stage), 0189b67 (clock delay stage, fill, GDS,
       views, sign-off); build l2, clean, trunks laid first
     - tqm_lane
     - GDS, views, whole sign-off (SIGNOFF PASS tqm_lane)
     - +0.021 at sign-off (-0.56 extracted before the repair rounds)
     - 0 (-13.71 before)
     - +0.031 at fast, +0.110 at slow
     - 0 (trunk stage)
     - 0 router violations, DRC and LVS pass at sign-off
     - 52,921 cells at the size check, 70,055 placed; 521 trunks, trunk
       check PASS; record Partition on the loop and start mends
   * - top-c4-groute-k (trial)
     - 539d58d, top on lane-c4-route-i's clock-tree views written by hand
       (build l2, ``views_cts``)
     - tqm_top
     - global route, trunks on Metal5 and TopMetal1
     - -0.65 (global routes)
     - -13.38
     - -0.29 (global routes)
     - 576, 545 of it on TopMetal1
     - not run
     - 14 trunks lost their double rule; record Partition on the loop and
       start mends, section The top's trunks on Metal5 and TopMetal1
   * - top-c4-route-k
     - 293199e (floorplan to placement), c2e3c89 (stitch to detailed
       route, clock frame), d75fcea and 3bea22b (repair rounds, fill, GDS,
       views, sign-off); build l2, on the views of lane-c4-route-i, trunks
       laid first
     - tqm_top
     - GDS, views, hand-off, whole sign-off (SIGNOFF OPEN tqm_top, open
       only on the mutant bar)
     - +0.066 at sign-off (-0.569 extracted before the repair rounds);
       -0.179 flat across both levels
     - 0
     - +0.012 at fast, +0.056 at slow
     - 62 in the global route of every net (0 with the trunks alone)
     - 0 router violations; DRC and LVS pass at sign-off
     - 332 trunks on Metal5 and TopMetal1, trunk check PASS; port skew
       0.207 ns on the flow's extraction; record Routed top on the loop and
       start mends

   * - top-c4-route-l
     - 1dc1c24 (views, floorplan to GDS, first pass), bf979f5 (grid stage
       to GDS, second pass, and make signoff); build l2, on the views of
       lane-c4-route-i written again with the grade's derates in their
       check arcs, trunks laid first
     - tqm_top
     - GDS, views, hand-off, make signoff to its end, 16 of 16 steps pass
       (SIGNOFF PASS tqm_lane; SIGNOFF OPEN tqm_top, open only on the
       mutant bar)
     - +0.056 at sign-off (-1.056 extracted before the repair rounds);
       +0.211 flat between the levels
     - 0
     - +0.045 at fast, +0.057 at slow
     - 0 in the global route of every net (0 with the trunks alone)
     - 0 router violations; DRC and LVS pass at sign-off (the first
       pass failed DRC on one strap via, mended in the second)
     - 322 trunks on Metal5 and TopMetal1, trunk check PASS; H0 46.64 um,
       floorplan check PASS; port skew 0.198 ns on the flow's extraction;
       record Top on derated views, with H0 set from the strip
   * - lane-c4-route-j
     - 0695104 (clock pins repaired to 0.30 ns); built again from an empty
       build at c696368 with the same figures, and signed off inside make
       signoff there
     - tqm_lane
     - sign-off
     - +0.026
     - 0
     - +0.030
     - 0
     - 0
     - 69,316 cells after the first repair round
   * - top-c4-route-m
     - f13b10e (clock pins repaired to 0.30 ns)
     - tqm_top
     - routed views, no sign-off
     - +0.04 (flow's extraction)
     - 0
     - +0.05 (flow's extraction)
     - 0
     - not run
     - not recorded
   * - top-c4-route-n
     - c696368 (drivers over the fanout limit split in the repair rounds);
       from an empty build, on lane-c4-route-j
     - tqm_top
     - GDS, views, hand-off, make signoff to its end, 17 of 17 steps pass
       (SIGNOFF PASS tqm_lane; SIGNOFF OPEN tqm_top, open only on the
       mutant bar)
     - +0.055 at sign-off (-1.052 extracted before the repair rounds);
       +0.002 flat into the partitions
     - 0
     - +0.050 at fast
     - 0 in the global route
     - 0 router violations; DRC and LVS pass at sign-off
     - 308 trunks on Metal5 and TopMetal1, trunk check PASS; no driver over
       8 loads, worst clock pin 0.180 ns at slow; record Top with no driver
       over the fanout limit

Records: Top with no driver over the fanout limit (top_c4_route_n.rst), Top on derated views, with H0 set from the strip (top_c4_route_l.rst), Routed top on the loop and start mends (top_c4_route_k.rst), Partition on the loop and start mends (lane_c4_route_i.rst), Clock trunks off their layers (lane_trunks.rst), Repair of the routed top of run top-c4-route-i, with the strap vias (top_c4_route_i_eco.rst), Sizing run record (sizing.rst), Seventh routed partition (lane_c4_route_g.rst), Repair after routing by rule, with port skew (top_c4_route_h_eco2.rst), Routed top on the views of lane-c4-route-g (top_c4_route_i.rst), Partition size with folded inverters (lane_size.rst), Sixth routed partition (lane_c4_route_f.rst), Four-context partition placement
(lane_c4_place.rst), Partition timing and size, third placement
(lane_c4_place_c.rst), Partition timing, fourth placement (lane_c4_place_d.rst),
Partition placement with setup repair (lane_c4_place_e.rst), Third routed partition
(lane_c4_route_c.rst),
First routed partition (lane_c4_route.rst), Second routed partition
(lane_c4_route_b.rst), First routed pass of the top (top_c4_route.rst), Second
routed pass of the top (top_c4_route_b.rst), Third routed pass of the top
(top_c4_route_c.rst), Partition clock tree without delay chains
(lane_cts_e.rst), Routed top on the views of lane-c4-route-d
(top_c4_route_d.rst), Fifth routed partition (lane_c4_route_e.rst),
Partition placement with the S12 energy rework (lane_c4_place_f.rst), Routed
top on the views of lane-c4-route-e (top_c4_route_g.rst), Routed top on the
views of lane-c4-route-f (top_c4_route_h.rst), Repair after routing of run
top-c4-route-h (top_c4_route_h_eco.rst).
