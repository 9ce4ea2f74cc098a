Partition on the loop and start mends
=====================================

Run lane-c4-route-i lays out the partition on the RTL of the two mends of
the tracking loops and the observed start (commits f495e4c and 50accf3), from
a clean build with ``make lane-final TRUNKS_FIRST=1 BUILD=build/l2``, in a
clone of the repository, four threads a stage and eight for detailed
routing. Its stages up to the clock tree ran at commit 50accf3 and the later
ones at commits 4f06c26 to 0189b67, which changed only the extraction, the
trunk checks and the last repair stages, so the earlier stages kept their
stamps. It is the first clean build with the trunks laid first, which is
now the flow's default.

Placement to detailed route
---------------------------

The timing detector's hold adds three carry-save rows and a 20-bit sum at
S12 beside the timing sums, and the start mend adds one decode term from the
R0 flops. After the tree setup reads -0.44 ns against -0.14 ns on run
lane-c4-route-g, and the worst paths are in ``u_rotator`` and ``u_seq``,
which the mends do not change.

================================  ==================  ==================
figure                            lane-c4-route-g     lane-c4-route-i
================================  ==================  ==================
after the tree: setup, hold       -0.14, +0.16 ns     -0.44, +0.19 ns
global route: setup               -0.81 ns            -0.93 ns
overflow                          0                   0
detailed route                    0 violations        0 violations, 1,724 s
extracted before ECO: setup, TNS  -0.23, -0.71 ns     -0.56, -13.71 ns
extracted before ECO: hold        +0.08 ns            +0.11 ns
================================  ==================  ==================

The trunk stage routed the 521 trunks alone on Metal4 and Metal5 in 397 s,
and the rest was routed round them with no violation.

The extraction now scales capacitance by 1.12 at the slow corner and gives
each via the technology LEF's resistance (commit a0fd2d4). On the routed
database the old factors (1.11 on R and C, vias at a tenth of the LEF) read
-0.54 ns and -12.05 ns against the new -0.56 ns and -13.71 ns. Sign-off's
timing check alone on a copy of the same database (``--only timing``) reads -0.455 ns at slow, on a clock-gate enable from
``u_config/access_addr[3]`` to ``u_accum/g_context[2].u_sum_gate``, 99
endpoints missing, and hold -0.006 ns at fast on three endpoints.

Repair rounds
-------------

========================  ========  ==================================================
stage                     time      result on the flow's extraction
========================  ========  ==================================================
13_eco_slow (estimated)   701 s     -0.603 to -0.518 ns on the placement estimate,
                                    65 buffers, 179 cells resized
13_eco_sized              424 s     -0.477 to -0.286 ns in four passes, stalled on
                                    ``u_rotator/r_i[16]``
14_eco_fast               279 s     fast hold repaired
15_eco_paths              288 s     20 weak buffers removed
16_trunk_clear            221 s     setup -0.388 ns, TNS -1.76 ns, 13 endpoints, all
                                    in ``u_rotator`` (``r_i``, ``r_q``, ``x8``)
========================  ========  ==================================================

The paths that remain end in ``sg13g2_xnor2_1`` cells that drive 22 to 43 fF
of wire to their ``r_i`` flops, 200 to 250 um away, at 0.38 to 0.54 ns each,
and the slow slew raises the flop's setup time to 0.48 ns. The kit has no
stronger xnor2, so the sizing round cannot help, and the estimated round
does not see the wire. The launch and capture clocks of these paths also
differ by 0.18 ns after reconvergence.

Commit e21f783 makes ``15_eco_paths`` buffer such drivers: every ``*_1``
driver on the paths within 0.05 ns whose loads lie more than 80 um away once
the weak buffers are gone gets an ``sg13g2_buf_4`` beside it. Run by hand
from ``14_eco_fast.odb``, it buffered 14 drivers and the flow's extraction
of its result reads::

    tns max -0.40
    wns max -0.17
    u_rotator/r_i[16]  -0.17   u_rotator/r_i[18]  -0.12   u_rotator/r_i[19]  -0.05
    u_rotator/r_i[14]  -0.04   u_rotator/x8[18]   -0.02

The path into ``r_i[16]`` now ends in the buffer (0.20 ns, setup time
0.36 ns), and what is left is the length of the carry chain itself, 48
cells from ``dir10[9]``, with its weakest gates (``sg13g2_nand4_1`` at
0.28 ns) and the clock difference. The whole sign-off of that result
(``--out signoff/lane_l2``, stopped by hand once its timing had read)
agrees with the flow's extraction::

    FAIL  slack   62 of 63 items passed
      fail setup/func/slow_1p08V_125C: -0.17442 ns (at least 0),
      u_rotator/dir10[9]$_DFF_PN0_/Q to u_rotator/r_i[16]$_DFF_PN0_/D;
      5 of 12706 endpoints miss, by 0.4041 ns in all

Its other timing, clock, constraint and electrical checks passed. Another
sizing pass on the extracted wires, run by hand on that result, reached
only -0.146 ns.

The five flops that miss have 1.9 to 2.2 ns of hold at their inputs and
0.7 to 1.8 ns of setup on their outputs, so commit 0189b67 adds a last
stage, ``17_eco_skew`` (``flow/scripts/eco_skew.tcl``), that gives them a
later clock. Each leaf's flops within 0.05 ns whose hold in and setup out
both keep 0.5 ns get one ``sg13g2_dlygate4sd1_1`` ahead of their clock
pins, and every leaf keeps clock pins of its own, so no new trunk appears.
Run by hand on the clearance stage's result it put 7 flops behind 6 delay
cells, and the flow's extraction read no negative setup slack and hold
+0.11 ns.

Sign-off
--------

The build was carried on from the clearance stage with the new stage, then
fill, GDS and views (``make lane-final``, commit 0189b67). The stage put
the same 7 flops behind 6 delay cells in 277 s. The whole sign-off of the
result ends in ``SIGNOFF PASS tqm_lane`` (``signoff run
signoff/tqm_lane.toml -D pnr=<build l2> -j 6 --record``, 30 minutes, DRC
1,813 s)::

    PASS  slack        63 of 63 items passed, 302 s
    PASS  clocks       15 of 15 items passed, 832 s
    PASS  mutants      2 of 2 items passed, 1535 s
    PASS  drc          3 of 3 items passed, 1813 s
    SIGNOFF PASS tqm_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

==========================  ==================  ==================
figure                      lane-c4-route-h     lane-c4-route-i
==========================  ==================  ==================
setup, slow                 +0.004 ns           +0.021 ns
hold, fast                  +0.018 ns           +0.031 ns
cells at the size check     52,851              52,921
placed cells                not recorded        70,055
wire length                 3,657,810 um        3,847,726 um
power (workload)            56.20 mW            56.79 mW
clock-pin slew, typical     not recorded        104 ps
static IR drop              not recorded        0.10 %
==========================  ==================  ==================

The worst setup path is still the carry chain into ``u_rotator/r_i[16]``,
now at +0.021 ns behind its delay cell.

Checks on the final database
----------------------------

=========================  ==================================================
check                      result
=========================  ==================================================
``make lane-trunks``       PASS: 521 trunks, all on ``CLOCK_2W2S``, no piece
                           off Metal4 and Metal5 over 2 um (80,053 um on
                           Metal5, 52,954 um on Metal4)
``make lane-chains``       PASS: 16 chains of 397 flops
``scripts/scan_shift.py``  PASS: 16 chains shift and match their stitch
                           report, 6,352 flops, 105 s
``scripts/idle_power.py``  PASS: 1.889 mW idle over 57.670 mW, 3.3 %
=========================  ==================================================

The top's trunks on Metal5 and TopMetal1
----------------------------------------

The requirements put the top's trunks on Metal5 and TopMetal1, and the flow
now routes them there (commit a0fd2d4). To judge that before the partition
is final, the top was taken through global route on this partition's clock
tree: views written by hand from ``10_cts.odb`` with propagated clocks
(``views_cts``), then ``make -o lane-final-views top-groute
LANE_VIEW_DIR=views_cts`` in the same build at commit 539d58d. Global route
ended in 467 s with::

    Metal5          671900         70564           10.50%             1 /  0 / 23
    TopMetal1         126091         11324            8.98%             0 /  3 / 545
    Total          2937413        463952           15.79%             2 /  6 / 576

and dropped the double rule on 14 trunks (GRT-0273), against no overflow in
the earlier top runs, whose trunks could take Metal4. Setup read -0.65 ns on
the global routes. The partition's abstract blocks TopMetal1 over each
partition, where its grid straps run, and Metal5 runs east to west, so every
upright trunk wire takes TopMetal1 in a channel. A channel holds about 20
TopMetal1 tracks, and a trunk at double width and spacing takes about three.
The clock guides on TopMetal1 gather in channel V1 across the lower row and
in the west channel. Of 490 trunks, 369 kept their rule. The top was not
routed further.

What is open
------------

The top has not been built on this partition, and its trunks do not route
on Metal5 and TopMetal1 in the present floorplan. Over the partition,
TopMetal1 holds only grid straps of 2.2 um at a pitch of 75.6 um and 837 um
of signal wire, while the abstract blocks the layer whole. A second trial
took the same flow to global route on the final views with the abstract's
TopMetal1 blockage cut down to the straps (``views_tm1``, written by hand,
the 837 um of signal wire left out). It ended with no overflow, but only
after the router had dropped the double rule on 35 trunks, and its TopMetal1
resource (124,622) hardly differs from the first trial's (126,091), so the
blocked abstract is not the main limit. A clock tree with fewer upright
trunks in the channels, or a floorplan with wider ones, is still to be
found. The carry chain of
``u_rotator`` into ``r_i`` keeps 0.021 ns at the slow corner and relies on
the delay cells ahead of its capture flops.
