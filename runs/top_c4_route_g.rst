Routed top on the views of lane-c4-route-e
==========================================

This pass builds the top from placement on in ``build/p5``, on the views of
the routed partition of run lane-c4-route-e before its ECO round (RTL of
commit 2a92912, the shallower clock tree of run lane-cts-e), written one
corner per session. Their slow view gives a ``max_clock_tree_path`` of
3.14 ns and a ``min_clock_tree_path`` of 1.02 ns at the clock pin, against
3.81 and 3.00 ns in the views of lane-c4-route-d. The top was run with
``make -o lane-final-views ... BUILD=build/p5``, so that no stage of the
partition ran. Figures are at the slow corner in function mode with the grade
derates, from the flow's own estimates unless a sign-off run is named.

Causes
------

The misses of run top-c4-route-f that belong to the top were traced on its
databases in ``build/p4`` and on its sign-off reports
(``build/signoff/top_p4_main``).

Gated ref branch of u_edge2
  The balance step had moved the clock gate ``u_edge2/u_ref_gate`` eight
  levels up a delay chain of the tree, onto ``delaynet_60_clk``, whose driver
  stands at the east edge, 2 mm from the gate. The placement estimate uses
  the platform's clock wire (2.49 ohm/um), four times the resistance of
  Metal4 and Metal5, so the 2 mm wire kept the branch looking late
  (7.85 ns, 7.48 ns after the eight moves, against 6.83 ns at the root
  branch), while each move had taken out a delay buffer of about 0.1 ns.
  Routed on the trunk layers the branch came out at 4.56 ns, 2.6 ns ahead of
  ``ref_sof`` on the root branch. That gave the worst hold path
  (-0.378 ns), the port register skew (1.18 ns) and the flat hold into
  ``u_lane2`` (-1.163 ns).

Long leaf
  The leaf ``clknet_6_21__leaf_clk_regs`` ran from its driver at
  (26, 1043) um up the west edge to ``u_edge2/obs_beam[0..2]`` at y = 1614,
  1992 and 2306 um, because the edge registers stand at their pins. Its
  clock slew was 426 ps at the typical corner. The clock stage found 85
  such groups of register clock pins more than 150 um from their leaf
  driver, most in the capture unit, the register file and the edge
  registers.

Long wires after repair at global route
  ``wire17405``, an sg13g2_buf_1 that repair at global route inserted on
  ``test_mode``, drove 1.4 mm along the south edge to ``scan_out_gate_6``.
  The stage checked slew only before its setup and hold repairs and the
  incremental routes that follow them. ``steer_1042/A`` sat at the end of
  3.7 mm from ``steer_1035`` (both sg13g2_buf_16): setup repair at the clock
  stage and at global route removed buffers (85 and 7), among them the
  steering stops between the two. The other slew misses, 0.80 to 0.95 ns on
  nets of the strip, had been repaired with a 10% margin.

Antennas
  The three nets reach a gate input over a long segment of one layer
  (``hold17435/A`` on ``ref_q[23]``, Metal2; a results buffer's scan input on
  ``steer_net_31``, Metal3; the clock pin of ``u_edge1/ref_q[7]`` on a leaf of
  that lane's gated ref branch, Metal2). Global route had left 5 nets over
  the ratio at its 10% margin, the router's first route 173, and the second
  round after routing 3, after which the stage stops. Why each of the three
  kept its ratio through two rounds of diodes was not traced further.

Fixes
-----

* Clock wires are estimated on Metal4 and Metal5 in the clock stage
  (``set_wire_rc -clock -layers``).
* A register clock pin more than 150 um from its leaf driver gets an
  sg13g2_buf_8 of its own, shared with the pins within 60 um of it (85
  buffers).
* Global route balances the tree again on its own estimate before any
  repair (``clock_procs.tcl``), moving a gate or pin one level at a time
  and routing the change incrementally. A branch that is early gets all the
  delay it needs in one move (sg13g2_dlygate4sd3_1 at about 0.68 ns, then
  sg13g2_buf_4 at about 0.19 ns). When a partition is late and no move can
  bring it in, the root branch's registers are delayed to it first.
* Repair at global route may not use sg13g2_buf_1, keeps 25% of the slew
  limit and 20% of the load limit in hand, keeps every buffer in setup
  repair (``-skip_buffer_removal``, in the clock stage too), and repairs
  slew once more after the incremental routes.
* Each partition output with a load more than 100 um away or a port gets an
  sg13g2_buf_8 just outside the partition, and a port so driven one more
  beside it. Each partition's clock pin (113 fF in the view) is driven by an
  sg13g2_buf_16 just outside it.
* A hold miss that repair leaves gets delay cells ahead of its pin.
* Global route repairs antennas within 30% of the ratio, keeps all of
  Metal3, and the routing stage allows a third antenna round and saves the
  database after each round.

Global route (top-c4-groute-g)
------------------------------

Commit 8704a0e, ``make -o lane-final-views top-groute BUILD=build/p5``. The
tree stage, on the placement estimate with the new clock wire, left every
branch within 0.12 ns of the root branch (5.33 ns) after at most three moves.
The global-route estimate then read the branches as below::

    root branch: 1404 clock pins, mean arrival 5.368 ns
    root branch raised ahead of delaybuf_145_clk/A: mean arrival 5.368 ns,
      6.847 ns after 3 delay cells, latest partition 6.889 ns
    u_edge0/u_obs_gate/u_cell/CLK: 24 clock pins, mean arrival 6.576 ns, 6.859 ns after 2 moves
    u_edge2/u_ref_gate/u_cell/CLK: 32 clock pins, mean arrival 5.213 ns, 6.826 ns after 2 moves
    u_lane2/clk: 1 clock pins, mean arrival 6.889 ns, 6.889 ns after 0 moves
    u_lane0/clk: 1 clock pins, mean arrival 5.029 ns, 6.849 ns after 2 moves

The clock of ``u_lane2`` reaches its pin through twelve steering stops round
the lower row, and stands 1.5 ns after the root branch on the global-route
estimate, where placement had it on time. In a first try without the raise,
eight moves up the tree gained 0.26 ns. The whole tree now has about 1.5 ns
more latency, which the port delays follow. Every branch ends within 0.11 ns
of the root branch. The observed-data gates of ``u_edge0``, ``u_edge2`` and
``u_edge3`` were 1.2 ns late on this estimate, against on time at placement.

.. list-table::
   :header-rows: 1

   * - figure at global route
     - top-c4-groute-f
     - top-c4-groute-g
   * - setup WNS, TNS before repair
     - -0.50 ns, -17.6 ns
     - -0.48 ns, -21.8 ns
   * - setup WNS, TNS after repair
     - -0.34 ns, -7.44 ns
     - 0.00 ns, 0.00 ns (worst +0.01 ns)
   * - hold after repair
     - -0.04 ns
     - +0.05 ns
   * - slew over the limit after repair
     - not checked
     - 19 pins, inputs of the port buffers on the scan-out paths (0.85 to
       2.12 ns)
   * - overflow after the first route
     - 0
     - 26 (68 with Metal3 at 90%)
   * - antenna nets left
     - 5
     - 12
   * - cells, standard-cell area
     - 28,712, 463,253 um2
     - 28,417, 460,003 um2

Repair inserted 112 buffers in 94 nets for 132 slew violations, resized 7
cells for setup, added 3 hold buffers and mended one hold miss
(``u_edge3/obs_beam[0]`` scan input, -0.811 ns) with two delay cells. The
second slew repair found 3 more. The hold repair at the clock stage added 960
buffers (1,153 in top-c4-route-f). The antenna repair put 186 jumpers on 168
nets and 49 diodes, and left 12 nets.

Three things remain at global route. The partition scan outputs run straight
to the top's ports, and their slew reached 5.2 ns before the partition output
buffers; with a buffer at the partition only, 2.8 ns at the ports; with one
at each end, the port buffers' inputs still see 0.85 to 2.12 ns on 19 nets,
which the slew repair did not take on although the report lists them. These
paths are timed only in the scan modes. Seven gcells at lane 0's observed pin
rows (x = 0 to 50 um, y = 958 to 979 um) stayed one track over after the
antenna repair's route, and detailed routing was started with them, as the
router had cleared a similar spot before. The views of lane-c4-route-d had
no arc to the scan outputs, so their slew showed only now.

Runs that failed on the way
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Global route ran eight times in ``build/p5`` (520 to 755 s each with the
balance), each finding what the next one fixed:

* 30 congestion iterations ended at 90 overflow against 69 with 10, and took
  135 s against 60.
* Inserting a balance buffer on the global-route estimate stopped with
  EST-0104; the balance now inserts on the placement estimate.
* The memory output buffers, inserted on the global-route estimate inside an
  incremental route, had not ended after 5 minutes and the run was stopped.
* A root raise by one delay cell per move overshot by 0.48 ns; a move now
  inserts what its delay calls for.
* Repair called inside an incremental route could not estimate parasitics
  (EST-0005); the repairs run between incremental routes again.
* Hold mending outside an incremental route crashed the global router
  (signal 11 in ``addDirtyNet`` from ``detailed_placement``); it now
  inserts inside one.
* Two runs that ended were superseded by the scan-out and clock pin buffers
  (setup -0.02 ns and hold +0.05 ns, then 0.00 and +0.05 ns); a detailed
  route started on the first of them was stopped after 92 s.

Detailed route (top-c4-route-g)
-------------------------------

``ROUTE_THREADS=4 make -o lane-final-views top-route BUILD=build/p5``, started
at 04:07 UTC on the global route above. The router's log reads, pass by
pass::

    [INFO DRT-0199]   Number of violations = 25561.
    [INFO DRT-0267] cpu time = 01:12:41, elapsed time = 00:18:55, ...
    [INFO DRT-0199]   Number of violations = 6276.
    [INFO DRT-0199]   Number of violations = 6077.
    [INFO DRT-0199]   Number of violations = 483.
    [INFO DRT-0199]   Number of violations = 288.
    [INFO DRT-0199]   Number of violations = 257.
    [INFO DRT-0199]   Number of violations = 218.
    [INFO DRT-0199]   Number of violations = 210.
    [INFO DRT-0199]   Number of violations = 153.
    [INFO DRT-0199]   Number of violations = 79.
    [INFO DRT-0199]   Number of violations = 48.
    [INFO DRT-0199]   Number of violations = 25.

.. list-table::
   :header-rows: 1

   * - pass
     - top-c4-route-f
     - top-c4-route-g
     - elapsed (g)
   * - 1
     - 26,091
     - 25,561
     - 18.9 min
   * - 2
     - 6,460
     - 6,276
     - 14.1 min
   * - 3
     - 5,583
     - 6,077
     - 13.1 min
   * - 4
     - 240
     - 483
     - 10.9 min
   * - 5
     - 152
     - 288
     - 6.4 min
   * - 6
     - 122
     - 257
     - 5.8 min
   * - 7
     - 70
     - 218
     - 3.3 min
   * - 8
     - 0
     - 210
     - 1.5 min
   * - 9
     - ended
     - 153
     - 6.5 min
   * - 10
     - ended
     - 79
     - 2.6 min
   * - 11
     - ended
     - 48
     - 5.0 min
   * - 12
     - ended
     - 25
     - 4.3 min

After the sixth pass, 147 of the 257 violations lay within 200 um of the
results memory's pins (x = 1,600 to 1,800 um, y = 0 to 200 um, shorts on
Metal2 above all), where the first antenna round of top-c4-route-f stalled,
and 110 at the observed pins on the west edge, level with lane 0 (x = 0 to
200 um, y = 800 to 1,200 um, where the seven gcells were left over at global
route) and with channel H1 (y = 1,600 to 1,800 um). The 44 memory output
buffers (32 before) stand just north of the memory's pins.

The route was stopped at 05:45 UTC, at the deadline of this pass, during
pass 13, with 25 violations after pass 12. It had run 97 minutes (5,842 s), and
its antenna rounds (62 and 12 minutes in top-c4-route-f) could not have
ended by then either. Neither ``14_routed_first.odb`` nor ``14_routed.odb``
was written. The passes came down more slowly than in top-c4-route-f
(257 against 122 after the sixth), so the spots above, and the overflow
left at lane 0's observed pins, need their own look before the next route.

Stage times
-----------

===========================  ===========================  ===========================
stage                        top-c4-route-f (build/p4)    top-c4-route-g (build/p5)
===========================  ===========================  ===========================
synthesis                    about 16 s                   32 s
floorplan to grid            6 s                          12 s
global placement             206 s                        273 s
repair, detailed place       52 s                         52 s
stitch, steer                23 s                         22 s
clock tree and repair        386 s                        189 s
diodes                       28 s                         34 s
global route                 186 s                        540 s, with the balance
detailed route, 4 threads    about 4,170 s                see above
===========================  ===========================  ===========================

Not run
-------

The detailed route was started again from the same global route on six
threads at 05:45 UTC (``ROUTE_THREADS=6``). It repeated the first twelve
passes exactly (25,561 down to 25) and then held at 17 violations in passes
13 and 14, at 07:26 UTC, when this record was written; it had not ended when
the session stopped, so the run still has no routed database.

Fill, GDS, the routed picture, ``make top-final-chains`` and ``make
top-trunks`` were not reached. The partition's GDS and views after its ECO
rounds were copied into ``build/p5/tqm_lane`` (``final.gds``, ``views_eco``)
during the pass. No sign-off run judged this top, and flat timing was not
run, since the top has no routed database. The flow reads only the function-mode constraints; hold and slew
were repaired with the test controls free, and the shift and capture
constraints were not read.
