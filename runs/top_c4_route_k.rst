Routed top on the loop and start mends
======================================

Run top-c4-route-k lays out the top on the views of run lane-c4-route-i, the
partition of the present RTL, in build l2, with its clock on the frame of
chains and taps (``flow/tqm_top/clock_frame.tcl``). The netlist kept its
stamp from the trial global route of run top-c4-groute-k (same RTL), the
floorplan to detailed placement ran at commit 293199e on the routed views,
and the stitched chains and everything after them at commit c2e3c89, four
threads a stage and twelve for detailed routing (``ROUTE_THREADS=12``), with
``make -o lane-final-views BUILD=build/l2 top-gds top-final-views`` in a
clone of the repository.

Why the frame
-------------

The trial global route of run top-c4-groute-k, with the tree builder given
the whole die, overflowed 576 on TopMetal1 and routed 14 trunks without the
trunk rule. Its clock stage left 463 trunks, and counted across the partition
rows, up to 16 of them stood side by side in V1 near H0 and 6 in V0 and V2
(trunk nets whose pins span a cut line, nearest channel column;
``/var/cache`` listings of the databases, not kept). TopMetal1 has about 20
tracks in a channel and a trunk at double width and spacing takes three, so a
channel holds about five or six. Most of those trunks ran between buffers that
the tree builder had placed inside the partitions and that legalization had
put in the channels, so branches zigzagged between the strip and the channels,
up to 45 levels deep.

Trials on the way
-----------------

Each trial ran the clock stage on the same steered database and a global
route on its result, in a scratch session of the stage's own commands
(signals on Metal1 to TopMetal1, trunks on Metal5 and TopMetal1, ten
congestion iterations). "Without the rule" counts the trunks that the global
router routed without the rule's width and spacing (GRT-0273); the rule stays
on the net.

=========================================  =============================  ==================
clock stage                                global route overflow          without the rule
=========================================  =============================  ==================
frame, a tree builder's tree in each       218 (TopMetal1 134, Metal5     67
group, delay at each tap                   63, Metal3 19)
the same, signals kept to Metal1 to        Metal2 3,429, Metal4 2,458,    8
Metal5                                     TopMetal1 119
gates as groups of their own, shared       0                              30
delay at the foot of V0 and V2
spines in place of the groups' trees       0                              33
the same, trunks routed alone, the other   0                              9
nets made special
=========================================  =============================  ==================

Keeping signals off TopMetal1 moved their upright wires in the channels to
Metal2 and Metal4, which overflowed by thousands, so signals keep TopMetal1.
With the spines, the trunks across V0 beside the lower row fell from seven to
three (the chain and two spines), but delay cells stacked at a tap in the
narrow channel and the splits of the taps' own leaves still made short
upright trunks there. The stage now places delay cells side by side along
the rows and leaves the frame's leaves unsplit, and global route ends with
the trunks' own route, alone.

The first layout of the frame (commit d1dc417) routed clean: the trunk stage
in 297 s and the detailed route in 933 s, both with no violation, and the
trunk check passed on its 333 trunks (66,490 um on Metal5, 20,038 um on
TopMetal1). Its first repair round read a hold miss of -4.34 ns on a scan
input of ``u_edge0``'s observed registers and their clock pins at up to
0.26 ns of slew: the clock gate drove its spine alone, 0.84 pF against its
limit of 0.30 pF, and those registers took their clock about 3.5 ns late. The
round was stopped by hand, and commit c2e3c89 drives each gate's spine
through an sg13g2_buf_16 and keeps a spine's runs within 150 um.

Clock stage to detailed route
-----------------------------

==============================  ==========  ===================================================
stage                           time        result
==============================  ==========  ===================================================
11_clock                        54 s        17 groups, 26 chain buffers; V0 and V2 delayed
                                            2.31 and 2.09 ns at their foot; groups at 4.51 to
                                            4.65 ns on the placement estimate; 310 trunks;
                                            setup +0.02 ns, hold +0.06 ns after repair
13_groute                       216 s       overflow 62 (TopMetal1 39, Metal3 21, Metal2 2),
                                            19 trunks without the rule among the other nets;
                                            setup -0.13 ns before repair, +0.06 ns after, hold
                                            +0.06 ns; 332 trunks routed again alone: overflow
                                            0, 2 without the rule (``clock_chain_net_7`` in V2
                                            and a balance net)
13_trunks                       210 s       332 trunks alone on Metal5 and TopMetal1, no
                                            violation
14_routed                       2,464 s     no violation; antenna rounds on 208, 29 and 3
                                            nets, one net left over the rule
==============================  ==========  ===================================================

The trunk check on the detailed route (``scripts/check_trunks.tcl`` by hand)
passes: 332 trunks on rule ``clock_trunk``, 62,182 um on Metal5 and 19,478 um
on TopMetal1, and no piece on another layer.

Repair rounds
-------------

The rounds ran twice on the same detailed route. The first pass (commit
c2e3c89) ended with setup +0.066 ns and hold +0.056 ns at slow on the flow's
extraction, but a sign-off started on its result (stopped by hand once the
electrical check had read) failed on one pin: the scan output enable ran from
its port buffer in the strip 4.3 mm up channel E to ``scan_out_gate_6`` on
one buffer and read 1.158 ns of slew at slow (0.949 ns at typical) against
0.8 ns. That sign-off passed slack (57 of 57), clocks (24 of 24) and the
checks before them. No L-shape through open cells needs a steering stop, and
each round had only added a buffer at the driver. The rounds now give such a
net a stop every 600 um along its way, each far load taking the stop nearest
to it (commits d75fcea and 3bea22b), and were run again from the detailed
route:

==================  ========  ==========================================================
stage               time      result on the flow's extraction
==================  ========  ==========================================================
15_eco_slow         664 s     setup -0.569 ns (TNS -14.47 ns) and hold -0.026 ns
                              before, +0.066 ns and +0.055 ns after; the scan output
                              enable gets 7 stops over 4,240 um, a results net 2 over
                              1,406 um
16_eco_skew         212 s     port skew of ``clk`` 0.207 ns (350 port registers from
                              4.327 to 4.668 ns, mean 4.534 ns), of ``pclk`` 0.008 ns,
                              so no skew repair; one stop on ``obs_q[3]``
17_eco_fast         16 s      hold +0.012 ns at fast: nothing to repair
18_eco_last         284 s     setup +0.066 ns, hold +0.056 ns at slow; one stop on
                              ``obs_q[4]``
19_trunk_clear      78 s      the other nets cleared off the held trunks
==================  ========  ==========================================================

The last routed top before it, top-c4-route-j on the partition of the RTL
before the mends, read port skew 0.741 ns at slow.

.. image:: tqm_top_trunks.png
   :width: 600
   :alt: the top's routed clock trunks, Metal5 blue and TopMetal1 red

The picture (``scripts/trunk_image.tcl`` and ``scripts/trunk_image.py`` on
the final database) shows the 332 trunks: the chains up V0, V1 and V2 and
along H0 and H1 in TopMetal1 and Metal5, and the strip's tree.

Sign-off
--------

``make signoff BUILD=build/l2`` with ``SIGNOFF_JOBS=10 SIGNOFF_RECORD=1``
ran at commit 3bea22b in a clone of the repository on the same build, after
``make handoff`` (18 packed constraint files read, PASS). The partition's
sign-off ends in ``SIGNOFF PASS tqm_lane`` again (28 checks, setup
+0.021 ns, hold +0.031 ns), and the top's in::

    PASS  electrical   28 of 28 items passed, 118 s
    PASS  slack        57 of 57 items passed, 119 s
    PASS  clocks       24 of 24 items passed, 401 s
    PASS  ir           2 of 2 items passed, 480 s
    PASS  lvs          12 of 12 items passed, 799 s
    OPEN  mutants      1 of 2 items passed, 1081 s
    PASS  drc          3 of 3 items passed, 1809 s
    SIGNOFF OPEN tqm_top (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

=========================  ==================  ==================
figure                     earlier top         top-c4-route-k
=========================  ==================  ==================
setup, slow                +0.104 ns           +0.066 ns
hold, fast                 +0.047 ns           +0.012 ns
port skew of clk, slow     0.741 ns            0.207 ns (flow)
trunks on Metal4           9,456 um            none
IR drop, VDD and VSS       0.25%, 0.38%        0.10%, 0.09%
mutants                    25 of 30            25 of 30
=========================  ==================  ==================

The earlier top is on the partition before the mends: setup, hold and IR
drop are the sign-off figures of run top-c4-route-i-eco, port skew and the
Metal4 trunk wire those of run top-c4-route-j (their records). DRC notes that
density was not checked, and both DRC and LVS take the partition from its
own report.
The mutant bar is the listed miss of row ``tqm_top:mutants:all``.

``make signoff`` reported both sign-off steps as passed, by the command's
exit status (the top's run ends ``SIGNOFF OPEN`` with its miss listed in
``signoff/pending``), and ``four-state-rtl`` as passed. Its next step,
``four-state-final``, a four-state reset simulation of the final netlists
of both levels (308,045 cells in Icarus Verilog), had not ended after 35
minutes when this record was written, so its result is not known, and the
steps after it had not started in ``make signoff``. The project's own checks, run by hand with the commands
of ``scripts/signoff_all.sh`` on the same databases while ``make signoff``
ran its earlier steps:

=======================  ==========================================================
check                    result
=======================  ==========================================================
top-trunks               PASS, 332 trunks on rule ``clock_trunk``, 62,182 um on
                         Metal5 and 19,478 um on TopMetal1, none elsewhere
top-final-chains         PASS
scan-shift-lane          PASS, the partition's 16 chains, 6,352 flops, 82 s
idle-power               PASS, 3.3% (1.889 mW idle over 57.670 mW)
scan-shift-top           PASS, 72 chains shift and match their stitch reports,
                         28,063 flops, 2,112 cycles, 606 s
clock-report             PASS; at slow without derates the top's registers at
                         3.824 ns mean (spread 0.319 ns), the partitions' at
                         3.175 to 3.372 ns mean
ir-split                 PASS at an activity of 0.1: partition 0.933% (VDD) and
                         0.205% (VSS), top 0.377% and 0.251%, together 1.310% and
                         0.456% against 3%
flat-timing              FAIL: setup -0.179 ns (TNS -3.70 ns) at slow in function
                         mode into lane 2, from ``u_cfg/cfg_addr[6]`` to
                         ``u_lane2/u_config/access_addr[6]`` worst, four endpoints
                         below zero; the views read +0.066 ns, +0.100 ns into the
                         partitions; hold +0.012 ns flat
top-check                FAIL channels: ``u_lane0`` and ``u_lane1`` to the strip
                         50.84 um against 50 um; every other channel and gap 48.48
                         to 49.92 um
=======================  ==========================================================

The flat miss is on the configuration bus to the upper row, the longest
steered paths of the top; the repair rounds time on the views and stop
once the views read 0.05 ns, so they never saw it. The channel figure comes
from the check's own sizing of the strip from the placed cells without the
reserve (266.68 um), where the floorplan sizes it with the reserve
(268.38 um) and places the lower partitions 49.14 um above it. Both are
listed in ``signoff/pending`` (rows top_flat_setup and top_floorplan_h0),
and neither the flow nor the check was changed for them.
