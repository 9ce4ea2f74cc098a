Fifth routed partition, with the S2 root enable and the shallower tree
======================================================================

Run lane-c4-route-e takes the partition from synthesis again after the one
RTL change since the freeze (commit 2a92912: the root enable covers S2, for
the failing bench run ``test=gating``), with the placement repair of commit
68b717b and the clock tree of run lane-cts-e (merged as 75d2392). It ran in
a build of its own with four threads a stage and eight for detailed routing
(``make lane-route BUILD=build/pnr``).

Placement
---------

The new netlist placed differently from run lane-c4-route-d, and the
placement repair strung a chain of 58 rebuffer cells on the worst path
(``u_accum/werr_select[2]`` to ``werr_q[0]`` of context 3, -0.923 ns). The
stage now takes such chains out and repairs again::

    worst slack max -3.10
    worst slack max -0.80
    95 rebuffer cells drive only another rebuffer cell
    worst slack max -0.81
    worst slack max -0.75

=================  ===================  ===================
figure             lane-c4-route-d      lane-c4-route-e
=================  ===================  ===================
before repair      -1.52 ns             -3.10 ns
placed WNS         -0.393 ns            -0.854 ns
placed TNS         -77.1 ns             -78.4 ns
worst path         ``u_loops/s13_err``  ``u_loops/s13_err``
cells, area        64,005, 920,668 um2  64,486, 926,168 um2
=================  ===================  ===================

The placed figures are ``make lane-timing`` (placement parasitics); the
u_accum paths now read -0.125 ns. The S13 phase error, 46 stages from
``u_gain/pred_i_positive``, sets the slack in both runs. In this placement a
weak ``sg13g2_o21ai_1`` drives 45 fF on it with a 0.70 ns transition, and
the repair, which takes the worst quarter of the endpoints, left it.

Clock tree and global route
---------------------------

The tree stage took the builder's 195 delay buffers out and balanced each
branch at its own driver to 3.058 ns in 83 buffers. After its repairs it
reads -0.89 ns setup (TNS -93.1 ns) and +0.06 ns hold at 68,495 cells and
1,053,560 um2, against -0.712 ns for the same tree on the placement of run
lane-c4-route-d (run lane-cts-e2). The twenty worst endpoints are
``u_loops/s13_err`` (-0.89 ns), then ``u_accum`` reference sums (-0.78 ns).

Global route ended with no overflow and -1.64 ns setup (TNS -276 ns) and
-0.16 ns hold on global-route parasitics, in 125 s.

Detailed route
--------------

Detailed routing on eight threads ended with no violation after seven
passes (29,593, 3,032, 2,447, 35, 3, 3, 0) in 62 minutes, and two antenna
rounds in the same session (29 nets, then 2) each routed clean again, so no
net breaks the ratio at the end. The stage took 6,734 s::

    [INFO DRT-0199]   Number of violations = 29593.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

Sign-off's routing check passes on 12_routed.odb (``--only routing``,
build/signoff/r12_routing, 783 s): no open net, no rule broken, 3,988,600 um
of wire.

ECO rounds
----------

The slow round stopped twice before it repaired anything. The first time,
every cell on a clock net was held dont_touch, registers included, and
repair_design then could not buffer a register's data input::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_accum/g_context\[3\].werr_word_q\[5\]$_DFF_PN0_/D' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net u_accum/g_context\[3\].werr_q\[5\]

The round now holds only the clock buffers, gates, clock inverters and
diodes, with the data nets into them (the gates' enables), and bars the
registers' and memories' masters from resizing, which keeps every clock pin
where its wire ends (``eco.tcl``, commits a992161 and ba318f7). The
round then ran through (``make lane-eco BUILD=build/pnr``, eight routing
threads, 3,762 s):

.. list-table::
   :header-rows: 1

   * - figure
     - before the round
     - after the round
   * - setup, extracted (slow)
     - -1.032 ns, TNS -119.8 ns, 378 endpoints
     - -0.802 ns on its own estimate, 109 endpoints
   * - hold, extracted (slow)
     - -0.143 ns (scan data pins of ``u_seq``)
     - +0.031 ns, 56 hold buffers
   * - cells resized, pins swapped
     - 
     - 283, 329
   * - nets routed again
     - 
     - 739, and 565 trunk nets from their guides
   * - router
     - 
     - 0 violations after seven passes, one antenna round (2 nets), 0 after it

The fast round found nothing to repair (setup +2.952 ns, hold +0.011 ns) and
saved its input. Fill, GDS, the routed views (one session a corner), the
chain check and the picture followed (``make lane-final lane-final-image``).
The chain check passes (16 chains of 397 to 398 flops, 6,354 flops). The
trunk check fails on 523 pieces off Metal4 and Metal5 longer than 2 um
(2,166 um on Metal3, 1,110 um on Metal2, longest 34.9 um; 703 in run
lane-c4-route-d).

Sign-off
--------

``signoff run signoff/tqm_lane.toml -D pnr=build/pnr -j 6 --out
build/signoff/lane_full`` on the final database of this run (commit 7586b84
checked out, lock not compared in that worktree):

::

    PASS  drc          3 of 3 items passed, 4460 s
    PASS  lvs          10 of 10 items passed, 1184 s
    OPEN  electrical   19 of 28 items passed, 587 s
    FAIL  slack        62 of 64 items passed, 597 s
            fail setup/func/slow_1p08V_125C: -0.98753 ns (at least 0),
            u_gain/pred_i_positive$_DFF_PN0_/Q to u_loops/s13_err[20]$_DFF_PN0_/D;
            251 of 12913 endpoints miss, by 79.88 ns in all
    FAIL  clocks       14 of 15 items passed, 1353 s
            fail port_skew/func/slow_1p08V_125C/clk: 0.53164 ns (at most 0.5),
            u_config/drops[30]$_DFF_PN0_/CLK at 2.553, mean 3.084; 68 of 6354
            port registers over
    SIGNOFF FAIL tqm_lane (not signed off): 24 passed; failed: slack, clocks;
      open: electrical, record

The 24 checks that pass include DRC, LVS, routing (no open net), antennas,
equivalence, crossings, gate-level simulation, power, IR drop, coverage and
mutants. Hold passes at every corner in every mode, so its pending row is
gone. The second slack item that fails is that row itself, which named
nothing failing.

Setup misses by 0.988 ns on the S13 phase error, the path that the RTL rework
of commit 234c212 addresses, so this database is not carried further. The
memories' own limits fail on four outputs (77.9 fF at ``u_refbuf
g_sram[0]`` B_DOUT[25]) and one address pin (0.603 ns at A_ADDR[7]), with a
register data pin at 0.807 ns. These were repaired on estimated wires with
5% margin, and the routed detours of the memory outputs took more. The
partition's global route now buffers every memory output whose load lies
over 100 um away, beside the memory, and repairs slew and load on the routed
estimates with 10% margin (commit c18cc27: 36 outputs buffered on this run's
tree, slack unchanged, no overflow, in build/gtest).
