Partition with its clock pins within the clock-path limit
========================================================

Run lane-c4-route-j lays out the partition from a clean build (build l3),
on the RTL of lane-c4-route-i, with ``make BUILD=build/l3 ROUTE_THREADS=12
lane-final`` in a clone of the repository at commit 0695104: four threads a
stage, eight for detailed routing and twelve for the trunks' own route and
the repair rounds' routes. Its synthesis and placement stages ran at commit
fffc248 and were not redone, since that commit's flow files for them are the
same. The one change from lane-c4-route-i is in the tree stage, which now
repairs clock pins to 0.30 ns at the slow corner.

Why the tree stage changed
--------------------------

The constraints set a transition limit of 0.4 ns on clock paths and 0.8 ns
on data. The timer applies the clock-path limit to no pin: in
``report_check_types -max_slew`` every clock pin carries the 0.8 ns limit.
So no stage repaired a clock pin to 0.4 ns, and the flow's reports and
sign-off's electrical check passed. On the placed tree of this build, before
the change (``10_cts.odb`` of commit fffc248's tree stage, placement
estimates at the slow corner, clock wires on Metal4 and Metal5), 20 clock
pins read over 0.30 ns:

==============================================  =========  ====================================
pins                                            slew       driver
==============================================  =========  ====================================
each context's ``cclk[i]``: the gate's GCLK,    0.62 to    the context's clock gate,
``clkbuf_0_cclk[i]/A`` and the first balance    0.64 ns    ``sg13g2_slgcp_1``, about 600 um
buffer ahead of ``clkbuf_regs_*`` (12 pins)                from the first balance buffer
A_CLK and B_CLK of reference memories 0, 1, 2   0.41 to    ``clkbuf_1_0_0_gclk`` and
                                                0.45 ns    ``clkbuf_1_1_0_gclk``
                                                           (sg13g2_buf_16), memories on both
                                                           rows
``clkbuf_0_clk/A`` and the first balance        0.41 ns    the port, through the constraints'
buffer of the ungated branch                               driving cell, about 850 um away
==============================================  =========  ====================================

The stage now walks every pin that a propagated clock reaches after the
balance passes, and repairs those over 0.30 ns (``repair_clock_slew``,
commit 0695104). In this run it found the same 20 pins (worst 0.633 ns) and
put in eight sg13g2_buf_16: one beside each context's gate, one at the
port, and one halfway to each of the three far memories. A second round
found none. The margin under 0.4 ns is for the routed wires, which read
slower than the estimate.

Placement to detailed route
---------------------------

================================  ==================  ==================
figure                            lane-c4-route-i     lane-c4-route-j
================================  ==================  ==================
after the tree: setup, hold       -0.44, +0.19 ns     -0.46, +0.13 ns
global route: setup               -0.93 ns            -0.92 ns
overflow                          0                   0
trunks' own route                 397 s               1,062 s
detailed route                    0 violations,       0 violations,
                                  1,724 s             2,819 s
extracted before ECO: setup, hold -0.56, +0.11 ns     -0.539, +0.089 ns
================================  ==================  ==================

Why both routes took longer than in lane-c4-route-i was not looked into.

Repair rounds
-------------

========================  ========  ==================================================
stage                     time      result on the flow's extraction
========================  ========  ==================================================
13_eco_slow (estimated)   686 s     setup -0.539 ns before
13_eco_sized              648 s     -0.363 ns, four passes without gain
14_eco_fast               32 s      nothing to repair at the fast corner
15_eco_paths              504 s     21 weak buffers removed, 15 ``*_1`` drivers
                                    buffered
16_trunk_clear            335 s     528 trunks held and given back their wires
17_eco_skew               531 s     setup -0.169 ns before, on ``u_rotator/r_i[16]``;
                                    10 flops behind 9 sg13g2_dlygate4sd1_1
========================  ========  ==================================================

The final views' sessions read setup +0.03 ns at slow and hold +0.03 ns at
fast on the flow's extraction.

Clock pins on the final database
--------------------------------

``scripts/sdc_limits.py --lane build/l3/tqm_lane/final.odb`` (commit
46e7beb) reads the final database on the parasitics of its routed views, in
function, shift and capture mode at all three corners. It passes: no pin is
over Liberty's or the SDC's slew, capacitance or fanout limits. Of 11,791
clock pins the worst read:

======  ========  ==================================================
corner  slew      pin
======  ========  ==================================================
slow    0.189 ns  ``clkbuf_0_gclk/A``
typ     0.136 ns  ``u_accum/g_context[3].u_sum_gate/u_cell/CLK``
fast    0.115 ns  ``clkbuf_4_11_0_u_seq/g_context[3].state_clk/A``
======  ========  ==================================================

The same in all three modes. ``make flow-faults-final`` passes its six
planted faults, among them an sg13g2_buf_2 in place of the buffer that
drives the longest clock net: the check then fails on six clock pins at
0.757 ns, where the timer's own report shows no slew violation.

Sign-off
--------

``signoff run signoff/tqm_lane.toml -D pnr=<build l3> -j 4 --out
<build l3>/signoff_early/tqm_lane`` (commit 46e7beb, beside the top's build
and CI, 5,372 s) ends in ``SIGNOFF PASS tqm_lane: 29 passed; not
applicable: frozen, rebuilt, levels, goals, faults``. Its record check
passes against runs/signoff.csv, so the file was not written again.

==========================  ==================  ==================
figure                      lane-c4-route-i     lane-c4-route-j
==========================  ==================  ==================
setup, slow                 +0.021 ns           +0.026 ns
hold, fast                  +0.031 ns           +0.030 ns
wire length                 3,847,726 um        3,844,460 um
power (workload)            56.79 mW            56.90 mW
clock-pin slew, typical     104 ps              98.8 ps
static IR drop              0.10 %              0.10 %
==========================  ==================  ==================

``make lane-trunks`` passes on 528 trunks (53,818 um on Metal4, 81,187 um
on Metal5, nothing off them), and ``make lane-chains`` on 16 chains of 397
flops. The scan shift, idle ratio and the other steps of ``make signoff``
were not run on this build.

Built again
-----------

The partition was built again from an empty build folder at commit c696368
(``make BUILD=build/l3 ROUTE_THREADS=12 lane-final``, on a new machine of
the same kind), as the partition of run top-c4-route-n. Its figures are
those above: the same 20 clock pins repaired with eight sg13g2_buf_16,
0 router violations, setup +0.026 ns and hold +0.030 ns at sign-off, wire
length 3,844,460 um, power 56.90 mW, worst clock pin 0.189 ns at slow.
``make signoff`` on that build signed it off (``SIGNOFF PASS tqm_lane``) and
ran the steps that had not run here, all passing (run record Top with no
driver over the fanout limit).
