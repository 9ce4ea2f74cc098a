Top with no driver over the fanout limit
=========================================

Run top-c4-route-n lays out the top at commit c696368 on the partition of
run lane-c4-route-j, both from an empty build. Its one flow change from run
top-c4-route-m is in the top's repair rounds: a round that repairs slew and
load now also splits each net whose driver is over Liberty's fanout limit.
The same commit mends the electrical-limits check, which counted an input
port as a load of its own net. ``make signoff`` then ran on the pair from a
clean clone (section Sign-off).

How it was run
--------------

Both levels were built from an empty build folder (build l3, made anew on
another machine of the same kind, since the first one was replaced) in a
clone of the repository at commit c696368, with the thread counts of the
runs they repeat:

1. ``make BUILD=build/l3 ROUTE_THREADS=12 lane-final``: the partition, four
   threads a stage, eight for its detailed route and twelve for the trunks'
   own route and the repair rounds' routes, as in run lane-c4-route-j.
2. ``make BUILD=build/l3 ROUTE_THREADS=12 top-route``: the top from
   synthesis to its detailed route on twelve threads, as in run
   top-c4-route-m.
3. ``make BUILD=build/l3 top-gds top-final-views top-trunks
   top-final-chains top-check``: the repair rounds, the trunks' clearing
   route, the final database, GDS and views, with the default six routing
   threads.

Every figure that the partition's logs give matches run lane-c4-route-j:
the tree stage's eight sg13g2_buf_16 on the same 20 pins, setup -0.46 ns
and hold +0.13 ns after the tree, 0 violations after the detailed route,
and setup +0.03 ns at slow and hold +0.03 ns at fast in the final views. So
the partition is the layout of run lane-c4-route-j, rebuilt. The top's
tree stage repaired the same 11 clock pins (worst 0.454 ns) as run
top-c4-route-m, and its later figures are in the sections below.

The partition took 99 minutes from synthesis to its trunk and chain checks
(detailed route 1,901 s), the top 102 minutes from the partition's views to
its floorplan check (detailed route with its antenna rounds 3,147 s, beside
the partition's sign-off; first repair round 903 s).

Why two drivers were over the fanout limit
------------------------------------------

On the final database of run top-c4-route-m, ``place13670/X`` drove 25
loads and ``u_results/res_data[31]$_DFFE_PN0P_/Q`` drove 12, against the
kit's ``default_max_fanout`` of 8. The load count of each net, read in the
saved databases of this run (``openroad``, a script outside the
repository), and on the final database of run top-c4-route-m:

=================================  ======================  ======================
stage                              ``place13670/X``        ``res_data[31]/Q``
=================================  ======================  ======================
placement repair to global route   7                       4
first detailed route               7                       4
(``14_routed_first``)
detailed route with antenna        25: 7 + 18 diodes       12: 4 + 8 diodes
rounds (``14_routed``)
final, run top-c4-route-m          25                      12
final, this run                    4                            3     
=================================  ======================  ======================

Both nets reach far loads on one long wire (distances from the driver's
pin, in x plus y, on ``14_routed.odb``). ``place13670`` (sg13g2_buf_4)
drives three cells within 112 um and four of ``u_aclr``'s cells 628 to
706 um away. ``res_data[31]`` drives two loads within 24 um and two buffers
476 and 505 um away. On the first detailed route, before any diode, the two
nearer ``u_aclr`` gates of ``net13669`` (``_09683_`` and ``_09754_``, 92
and 112 um away) read a Metal3 cumulative area ratio of 209.4 and 209.8
against 200 (``check_antennas -net net13669 -verbose`` on
``14_routed_first.odb``). The routing stage's two antenna rounds inserted
294 and 23 sg13g2_antennanp, after which its check found no net over the
rule. They put 18 on ``net13669``, ten within 114 um of the driver and eight
beside the far cells, and 8 on ``net13802``, all beside the far buffers.
The timer counts each diode as a load. Placement repair is the only stage
that repairs fanout, and nothing after the route read it: the repair rounds
listed slew and load violators only.

The repair rounds now read ``report_check_types -max_fanout`` too, in each
round that repairs slew and load (``flow/tqm_top/eco.tcl``). For each
driver over the limit, the round moves the loads beyond half the distance
to the farthest one behind an sg13g2_buf_4, placed halfway to them. It
also removes the net's diodes, since each half of the wire is shorter than
the wire they guarded. The rounds then route the changed nets and run
their antenna rounds, as before. In this run the first round found both
drivers:

::

   rules: 0 antenna nets to split, 2 drivers over the fanout limit, 0 clock pins to move, 0 clock ports to buffer
   place13670/X: 25 loads, 18 of them diodes: diodes removed, 4 loads up to 706 um away behind sg13g2_buf_4
   u_results/res_data[31]$_DFFE_PN0P_/Q: 12 loads, 8 of them diodes: diodes removed, 2 loads up to 505 um away behind sg13g2_buf_4

After its route, the round's antenna check found three nets over the rule,
and its antenna round put four diodes on them. Which nets they were was not
read. After that round the check found none, and no later round found a
driver over the limit. The new buffer of ``place13670`` is
``u_aclr/fanout_split_116550``.

The partition's routing stage and repair rounds insert diodes in the same
way but do not read fanout. On run lane-c4-route-j no driver is over the
limit (``scripts/sdc_limits.py``, all nine sessions).

Why two input ports had no parasitics
-------------------------------------

``scripts/sdc_limits.py`` reported ``apb_paddr[0]`` and ``apb_paddr[1]`` as
drivers with loads but without parasitics. Neither port has a load. In the
floorplan, placed, routed and final databases of this run their nets hold
no instance pin and no wire. The APB registers are word
addressed: ``tqm_top`` passes ``apb_paddr[15:2]`` to its APB block and
gathers bits 1 and 0 into ``unused_inputs``. The check's
Tcl counted every port on a driver's net as a load, the driving port
included. It now counts only the other ports (commit c696368), as it
already did for a driver pin. No flow change was needed.

The check was then run on a bad input: the routed views' SPEF of the top
at the slow corner, with the ``*D_NET`` of ``apb_paddr[2]`` (one load,
``input15455/A``) removed, in function mode at slow
(``--parasitics`` on that copy). It fails with ``UNANNOTATED
apb_paddr[2]`` and "1 drivers have no parasitics from the file". The same
session on the whole SPEF reads 0 unannotated drivers.

Repair rounds
-------------

========================  ==================================================
stage                     result on the flow's extraction
========================  ==================================================
14_routed                 two antenna rounds after the detailed route (294
                          and 23 diodes), then no net over the rule
15_eco_slow               setup -1.052 ns (TNS -37.22 ns), hold -0.158 ns,
                          30 slew or load violations before; 2 fanout
                          splits, 42 cells sized up, 3 stops on far loads,
                          2 nets buffered at their drivers, 9 hold buffers;
                          +0.052 ns setup and hold after, 133 nets routed
                          again, one antenna round (3 nets, 4 diodes)
16_eco_skew               port skew of ``clk`` 0.216 ns (target 0.45 ns),
                          setup +0.055 ns, hold +0.052 ns: nothing to repair
17_eco_fast               hold -0.001 ns at fast before; 24 hold buffers;
                          +0.050 ns after, 48 nets routed again
18_eco_last               setup +0.055 ns, hold +0.052 ns, nothing over a
                          limit
========================  ==================================================

The final views' sessions read setup +0.05 ns at slow and hold +0.05 ns at
fast on the flow's extraction. The final database's report of slew,
capacitance and fanout violators (``final.tcl``) is empty. On it
``place13670`` drives four loads (three near cells and the new buffer
``u_aclr/fanout_split_*``) and ``res_data[31]`` three.

Electrical limits
-----------------

``scripts/sdc_limits.py`` on both final databases (step sdc-limits of
``make signoff`` below) passes in all nine modes and corners of each level.
No pin is over Liberty's or the SDC's slew, capacitance or fanout limits,
so no driver of either level is over 8 loads. Of the top's 4,276 clock
pins the worst reads 0.180 ns at slow
(``u_capture/u_sram_low/u_macro/A_CLK``), 0.130 ns at typical and 0.112 ns
at fast; of the partition's 11,791, 0.189 ns at slow (``clkbuf_0_gclk/A``),
as on run lane-c4-route-j. The figures are the same in all three modes.
The antenna check and DRC of the top's sign-off pass after the diodes were
removed (below).

Sign-off
--------

``SIGNOFF_JOBS=8 SIGNOFF_RECORD=1 make signoff BUILD=build/l3`` ran at
commit c696368 in a clean clone of the repository under the folder that
holds the lock, on the build above, with every stage up to date. It took
81 minutes with the hand-off and ended with "17 passed, 0 failed":

=======================  ==========  ==============================================
step                     time        result
=======================  ==========  ==============================================
lane-signoff             2,089 s     ``SIGNOFF PASS tqm_lane``, 28 checks, setup
                                     +0.026 ns, hold +0.030 ns
top-signoff              2,314 s     ``SIGNOFF OPEN tqm_top``: 29 checks pass,
                                     open only on the mutant bar; setup
                                     +0.055 ns, hold +0.050 ns at fast
four-state-final         4,552 s     PASS: both final netlists, 0 unknown control
                                     samples, 0 of 22,462 state bits unknown
four-state-rtl           482 s       PASS: 0 of 18,416 state bits unknown
scan-shift-lane          121 s       PASS: 16 chains, 6,352 flops
scan-shift-top           813 s       PASS: 72 chains, 28,063 flops, each matching
                                     its definition
idle-power               382 s       PASS: 3.3% (1.931 mW idle over 57.807 mW)
flat-timing              828 s       PASS: paths between the levels setup
                                     +0.002 ns (``u_cfg/cfg_wdata[12]`` into
                                     lane 2; +0.055 ns on the views), +0.320 ns
                                     out of them, hold +0.337 ns; whole design
                                     +0.002 ns setup, +0.030 ns hold at fast
clock-report             84 s        PASS: the top's registers at 3.703 ns mean at
                                     slow (spread 0.463 ns), the partitions' at
                                     2.128 ns inside (spread 0.810 ns)
ir-split                 230 s       PASS at an activity of 0.1: partition 0.435%
                                     (VDD) and 0.205% (VSS), top 0.258% and
                                     0.308%, together 0.693% and 0.513% against 3%
sdc-limits               155 s       PASS: 18 sessions, both levels
lane-trunks,             3 s each    PASS: 528 trunks
lane-chains, lane-check
top-trunks               5 s         PASS: 308 trunks, 54,185.8 um on Metal5 and
                                     17,163.3 um on TopMetal1, none elsewhere
top-final-chains         5 s         PASS: 2,655 flops on 8 chains
top-check                3 s         PASS: H0 46.92 um, every channel and gap
                                     46.92 to 49.92 um
=======================  ==========  ==============================================

The step times are those of the three lines running side by side. The top's
sign-off passed DRC (862 KLayout rules), LVS (121,361 instances, 26,877 nets, 575
ports), antenna (0 nets), IR drop (0.11% of VDD, 0.09% of VSS), clocks (24
of 24), electrical (28 of 28) and slack (57 of 57). Its mutants read 25 of
30 against the bar of 26, with the same five survivors as before, and 17
of 20 in control logic (row ``tqm_top:mutants:all`` of
``signoff/pending``). The record check wrote the figures of both levels to
runs/signoff.csv. The top's ``excepted_endpoints`` went from 11,151 (run
top-c4-route-l) to 11,099; why was not looked into.

Flat timing was run once more by hand (function mode, both corners) with a
hook, outside the repository, that adds the partition's false paths
between its contexts' sums in each of the four partitions. It read the same
figures: setup +0.002 ns at slow on the same path, hold +0.030 ns at fast.

=========================  ==================  ==================
figure                     top-c4-route-l      top-c4-route-n
=========================  ==================  ==================
setup, slow (sign-off)     +0.056 ns           +0.055 ns
hold, fast (sign-off)      +0.045 ns           +0.050 ns
setup into the partitions  +0.211 ns           +0.002 ns
(flat)
wire length                not recorded here   3,271,150 um
power (workload)           not recorded here   247.97 mW
trunks                     322                 308
worst clock pin, slow      not held to 0.4 ns  0.180 ns
=========================  ==================  ==================

The flat margin into the partitions is 2 ps, against 0.055 ns on the views
that the repair rounds read (README, Known issues, on the views' scalar
check arcs).
