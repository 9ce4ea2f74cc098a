Top on derated views, with H0 set from the strip
================================================

Run top-c4-route-l lays out the top again on the partition of run
lane-c4-route-i, in build l2, from the floorplan on, at commit 1dc1c24:
four threads a stage and twelve for detailed routing
(``make BUILD=build/l2 ROUTE_THREADS=12 lane-final-views top-gds
top-final-views`` in a clone of the repository). The partition's layout is
that of lane-c4-route-i; only its views were written again. The RTL is that
of top-c4-route-k. Two things changed from that run: the views carry the
grade's derates in their check arcs, and the floorplan sets H0 from the strip
as the floorplan check sizes it.

Why the views changed
---------------------

On top-c4-route-k, flat timing across both levels read setup -0.179 ns at
slow in function mode. It was read on four endpoints from the top's ``u_cfg``
into ``u_lane2/u_config``, the worst ``cfg_addr[6]`` to ``access_addr[6]``.
Sign-off on the partition's views read +0.066 ns over the whole top. The
two path reports of that endpoint (flat_timing.py with a hook that writes
them, on the final databases of top-c4-route-k) agree up to the partition's
pin, at 11.082 ns. They part inside the partition:

====================================  ===============  ====================
figure                                view             flat
====================================  ===============  ====================
arrival at ``u_lane2/cfg_addr[6]``    11.082 ns        11.082 ns
partition's clock pin                 10.108 ns        10.088 ns
check at the pin                      setup arc        data 1.105 ns, clock
                                      -1.291 ns        2.549 ns, flop setup
                                                       0.411 ns
slack                                 +0.100 ns        -0.179 ns
====================================  ===============  ====================

Flat timing derates the partition's data path late (cells x1.1235, wires
x1.05) and its capture clock early (x0.95). The view's arc, -1.291 ns,
equals the same path with no derate. In a session on the partition's final
database at slow, ``write_timing_model`` wrote the same file with the
grade's derates and with every derate at 1.0 (the files differ only in the
library's name), while the partition's own timing of the path read +1.688 ns
and +2.301 ns. The top derates a view's delay arcs as cells, but no derate
reaches a check arc. So the views' setup and hold arcs were the nominal ones.
The top's repair rounds time on the views, and stopped once the views read
0.05 ns.

``flow/scripts/view_derate.tcl`` now moves each input's check arcs after
the view is written. Each edge of each input moves, for each clock, by the
worst slack to a register or memory without the derates less that with them,
less what the derates move the input's own arrival by. On the partition of
lane-c4-route-i the 506 check arcs moved by up to 0.673 ns at slow
(``scan_en``), 0.222 ns at typical and 0.144 ns at fast. ``cfg_addr[6]``'s
setup arc moved by 0.247 ns to -1.044 ns. The top's own views, written the
same way at the end of this run, moved 1,542 check arcs by up to 0.616 ns at
slow, 0.192 ns at typical and 0.129 ns at fast. The message of commit
1dc1c24 gives 1.055 ns for the top's slow view. That figure came from a trial
on top-c4-route-k's database before the hold side's sign was put right in
the same commit, and it does not hold. With those views on the final
databases of top-c4-route-k, flat_timing.py's view sessions read setup
-0.147 ns into the partitions (flat -0.179 ns) and hold 0.181 ns at fast
(flat 0.193 ns), against +0.100 ns and 0.249 ns on the old views.

Why H0 changed
--------------

The floorplan rounded the strip up to whole rows (268.38 um) and left H0
what the die's rounding gave (49.14 um above that strip). The floorplan
check sizes the strip by the same formula without rounding, from the placed
cells (266.68 um on top-c4-route-k), and so read H0 at 50.84 um. Now the
floorplan leaves the strip unrounded (266.94 um for the same netlist). The
lower partitions stand on the highest row within 48.48 um of it (46.80 um
above it here), and the die is built up from there with H1 and the north gap
at 13 rows. The die is 4,369.92 x 3,084.48 um, one row lower than before.

Floorplan to detailed route
---------------------------

The table gives the first pass, at commit 1dc1c24.

The floorplan check (``make top-check``) on the placed top passes: H0
(``u_lane0`` and ``u_lane1`` to the strip) reads 46.64 um above a strip of
267.1 um, and the other channels and gaps read 48.48 to 49.92 um.

==============================  ==========  ===================================================
stage                           time        result
==============================  ==========  ===================================================
lane views, three corners       236 s       506 check arcs moved in each view
1_floorplan to 8_placed         96 s        die 4,369.92 x 3,084.48 um; strip 266.94 um, H0
                                            46.80 um planned
11_clock                        52 s        17 taps, 26 chain buffers; V0 and V2 delayed 2.29
                                            and 2.09 ns at their foot; setup +0.02 ns, hold
                                            +0.07 ns after repair
13_groute                       258 s       overflow 0 among all nets, 12 trunks without the
                                            rule among them; setup -0.04 ns before repair,
                                            +0.09 ns after, hold +0.06 ns; 322 trunks routed
                                            again alone: overflow 0, 3 without the rule
13_trunks                       239 s       322 trunks alone on Metal5 and TopMetal1, no
                                            violation
14_routed                       1,674 s     no violation; antenna rounds on 243, 23 and 5
                                            nets, one net left over the rule
15_eco_slow                     258 s       setup -1.056 ns (TNS -36.14 ns) and hold
                                            +0.003 ns before, +0.050 ns and +0.054 ns after;
                                            stops on ``ref_valid[2]``, ``obs_beam[0]`` and
                                            ``obs_i[8]``
16_eco_skew                     16 s        port skew of ``clk`` 0.198 ns (350 port registers
                                            from 4.374 to 4.671 ns), of ``pclk`` 0.005 ns;
                                            setup +0.056 ns: nothing to repair
17_eco_fast                     15 s        hold +0.045 ns at fast: nothing to repair
18_eco_last                     16 s        setup +0.056 ns, hold +0.057 ns at slow: nothing
                                            to repair
19_trunk_clear                  70 s        the other nets cleared off the held trunks, no
                                            antenna violation
==============================  ==========  ===================================================

Before the repair rounds the routed top read -1.056 ns at slow on the new
views, where top-c4-route-k read -0.569 ns on the old ones. The difference
is the derates that the views now carry on the paths into the partitions.

.. image:: tqm_top_trunks.png
   :width: 600
   :alt: the top's routed clock trunks, Metal5 blue and TopMetal1 red

The trunk picture (``scripts/trunk_image.tcl`` and ``scripts/trunk_image.py``
on the final database) shows 322 trunks, with 58,277 um of their wire on
Metal5 and 18,528 um on TopMetal1.

First sign-off, and the strap via
---------------------------------

``make signoff BUILD=build/l2 SIGNOFF_JOBS=8 SIGNOFF_RECORD=1`` ran on the
first pass at commit 7997d83, in a clone of the repository on the same
build. It took 68 minutes with the hand-off. Every own check passed, and so
did four-state-final, in 2,643 s. The partition's
sign-off ended in ``SIGNOFF PASS tqm_lane``. The top's ended in ``SIGNOFF
FAIL tqm_top``: DRC failed one item. It was ``TM2.a`` (TopMetal2 at least
2.0 um wide) at (2185.70, 1689.74), in V1 just above H1. Setup read
+0.056 ns and hold +0.045 ns at fast, and the mutant bar stayed open as
before. The lock check was not applicable in that run, since the clone that
ran it sat outside the folder that holds the lock.

The shape at that point was a via that the grid's strap vias
(``flow/tqm_top/strap_vias.tcl``) had added between TopMetal1 and TopMetal2
of VSS. In this floorplan the VSS strap on TopMetal1 in V1 above H1 starts at
y = 1689.03 um, 0.21 um inside the TopMetal2 strap of VSS (1687.04 to
1689.24 um). The via was centred on that sliver of crossing, at y =
1689.135 um, so its 2.2 um TopMetal2 enclosure stood 1 um out of the strap.
The resulting tab was narrower than the least width. Commit bf979f5 puts such
a via and its TopMetal1 pad on the upper strap's centre line (y = 1688.14 um
here). Where the lower strap runs through, that is the same place as before.
The top was laid out again from the grid stage (second pass, below). The
partition was not touched.

Second pass
-----------

The second pass ran from the grid stage at commit bf979f5 (``make
BUILD=build/l2 ROUTE_THREADS=12 top-gds top-final-views``). The grid stage
added the one strap via at (2185.70, 1688.14). Every later stage read the
same figures as in the first pass: the floorplan check at 46.64 um, global
route with no overflow, a detailed route of 1,606 s with no violation, the
same repair rounds, and the same 322 trunks with the same wire on each
layer. The pictures are from this pass.

Sign-off
--------

``make signoff BUILD=build/l2 SIGNOFF_JOBS=8 SIGNOFF_RECORD=1`` ran on the
second pass at commit bf979f5, in a clone of the repository under the
folder that holds the lock, on the same build. Every step gave a result:

=======================  ==========  ==============================================
step                     time        result
=======================  ==========  ==============================================
lane-signoff             1,649 s     ``SIGNOFF PASS tqm_lane``, 28 checks, setup
                                     +0.021 ns, hold +0.031 ns
top-signoff              1,630 s     ``SIGNOFF OPEN tqm_top``: 29 checks pass,
                                     open only on the mutant bar; setup
                                     +0.056 ns, hold +0.045 ns at fast
four-state-final         1,946 s     PASS: both final netlists, 0 unknown control
                                     samples, 0 of 22,462 state bits unknown
four-state-rtl           359 s       PASS: 0 of 18,416 state bits unknown
scan-shift-lane          78 s        PASS: 16 chains, 6,352 flops
scan-shift-top           442 s       PASS: 72 chains, 28,063 flops, each matching
                                     its stitch report
idle-power               245 s       PASS: 3.3% (1.889 mW idle over 57.670 mW)
flat-timing              553 s       PASS: paths between the levels setup
                                     +0.211 ns (``u_cfg/cfg_wdata[16]`` into lane
                                     2), +0.249 ns out of them, hold +0.212 ns;
                                     whole design -0.121 ns setup (see below),
                                     +0.031 ns hold at fast
clock-report             51 s        PASS: the top's registers at 3.836 ns mean at
                                     slow (spread 0.370 ns), the partitions' at
                                     2.035 ns inside (spread 0.843 ns)
ir-split                 145 s       PASS at an activity of 0.1: partition 0.933%
                                     (VDD) and 0.205% (VSS), top 0.258% and
                                     0.330%, together 1.192% and 0.535% against 3%
lane-trunks,             2 s each    PASS
lane-chains, lane-check
top-trunks               4 s         PASS: 322 trunks, 58,277 um on Metal5 and
                                     18,528 um on TopMetal1, none elsewhere
top-final-chains         5 s         PASS
top-check                2 s         PASS: H0 46.64 um, every channel and gap
                                     46.64 to 49.92 um
=======================  ==========  ==============================================

The top's sign-off passed DRC this time (1,626 s; density not checked,
the partition taken from its own report), and LVS, IR drop (0.10% of VDD,
0.09% of VSS), clocks (24 of 24), electrical (28 of 28) and slack (57 of
57). Its mutants read 25 of 30 against the bar of 26, with the same five
survivors as before, and 17 of 20 in control logic (row
``tqm_top:mutants:all`` of ``signoff/pending``). The lock check, not
applicable in the first pass, passed at both levels. ``make signoff`` ended
with "16 passed, 0 failed" after 61 minutes with the hand-off.

=========================  ==================  ==================
figure                     top-c4-route-k      top-c4-route-l
=========================  ==================  ==================
setup, slow, sign-off      +0.066 ns           +0.056 ns
hold, fast, sign-off       +0.012 ns           +0.045 ns
flat setup between levels  -0.179 ns           +0.211 ns
flat hold between levels   +0.193 ns           +0.212 ns
H0 (floorplan check)       50.84 um            46.64 um
global route overflow      62                  0
trunks                     332                 322
port skew of clk (flow)    0.207 ns            0.198 ns
IR drop, VDD and VSS       0.10%, 0.09%        0.10%, 0.09%
mutants                    25 of 30            25 of 30
=========================  ==================  ==================

Flat timing's whole-design figure, -0.121 ns at slow in function mode, is on
``u_lane0``'s accumulator, from ``g_context[1].ref_e_q[1]`` to
``g_context[3].ref_e_q[51]``. That is a path between contexts, which the
partition's constraints declare false. The assertion at the end of
``tqm_lane_accum`` checks the decodes that make it false in every bench
cycle. The flat sessions read only the top's constraints, so they time it.
The check judges only the paths between the levels, which no single level's
sign-off sees. Run again with a hook that adds the partition's false paths
in each partition (function mode, both corners, by hand on the final
databases), flat timing reads setup +0.021 ns at slow (the partition's own worst
path, as its sign-off reads it) and hold +0.031 ns at fast.
