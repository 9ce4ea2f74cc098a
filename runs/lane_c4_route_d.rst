Fourth routed partition, with ECO on the routed database
=========================================================

Run lane-c4-route-d took the reworked lane RTL (``rtl/`` as in commit
09787f4, merged as 510d48b) through detailed routing with the back-end stages
of commit 5b5e847, and then through the slow-corner ECO round of commit
df3b7de (``flow/scripts/extract.tcl`` and ``flow/scripts/eco.tcl``). Stages
ran with four threads and detailed routing with eight, in a build of their
own. Its placement repeated run lane-c4-place-e1 exactly, and the tree and
global route are given in the record of run lane-c4-route-c (section The
next pass).

.. image:: tqm_lane_routed.png
   :width: 600
   :alt: routed partition of run lane-c4-route-d after its slow-corner ECO round

Routing
-------

Detailed routing ended with no violation after five passes, and one antenna
round (17 nets) routed clean again after four more::

    [INFO DRT-0199]   Number of violations = 29260.
    [INFO DRT-0199]   Number of violations = 3106.
    [INFO DRT-0199]   Number of violations = 2349.
    [INFO DRT-0199]   Number of violations = 24.
    [INFO DRT-0199]   Number of violations = 0.
    antenna round 1 after detailed route
    [INFO DRT-0199]   Number of violations = 281.
    ...
    [INFO DRT-0199]   Number of violations = 0.

The stage took 105 minutes, part of it beside another eight-thread route.

Timing after routing
--------------------

The new extraction stage scales the flow's nominal rules by 1.11 at the slow
corner and 0.89 at the fast one. On the routed database of run
lane-c4-route-c it gave the same worst slack as sign-off's own parasitics
read in the same session:

=================  ===================  ===================
corner             flow, scaled          sign-off's SPEF
=================  ===================  ===================
slow, setup        -0.75 ns, TNS -160   -0.76 ns, TNS -168
slow, hold         -0.14 ns             -0.14 ns
fast, hold         -0.01 ns             -0.02 ns
=================  ===================  ===================

On this run's routed database it reads -1.157 ns setup (TNS -168.5 ns, 575
endpoints) and -0.066 ns hold at the slow corner, against -0.456 ns at
placement. The worst path runs from ``u_accum/ref_select[0]`` to the
reference energy sum of context 3 (``ref_e_q[49]``)::

    4.536 ^ u_accum/ref_select[0]$_DFF_PN0_/CLK
    5.728 v hold30685/X (sg13g2_dlygate4sd3_1)          0.738
    7.395 v u_accum/place26578/X (sg13g2_buf_1)          five buffers from 6.054
   13.560 ^ u_accum/g_context[3].ref_e_q[49]$_DFF_PN0_/D
   -1.157   slack (VIOLATED)

Three things stack on it:

* The launch and capture clocks part at the root gate's output and run 3.3
  and 3.1 ns apart to the two flops, the launch branch through 14 of the tree
  builder's delay buffers and the capture branch through the context and sum
  gates with their balance buffers. With the late derate of 1.1235 and the
  early one of 0.95 on those branches, the split costs about 0.52 ns that
  common path pessimism removal can't give back (0.165 ns is credited up to
  the root gate).
* A hold delay cell of 0.74 ns sits at the select's output, ahead of its
  fanout tree, from hold repair at the tree stage with its 0.2 ns margin.
* The select reaches the sums through five sg13g2_buf_1 and buf_2 cells.

ECO round at the slow corner
----------------------------

The first round (commit df3b7de, ``eco.tcl`` read the scaled parasitics,
repaired slew and capacitance, then setup with 30 ps to spare and hold,
legalized the new and resized cells with every other cell locked, and routed
the 1,466 nets on changed cells again)::

    [INFO RSZ-0094] Found 575 endpoints with setup violations.
        final |  0 |  639 |  0 |  0 |  598 |  +0.2% |  -0.495 |  -4.6 |  -22.3 |  131 | u_loops/s13_err\[21\]$_DFF_PN0_/D
    [INFO RSZ-0046] Found 3 endpoints with hold violations.
    1466 nets to route again
    [INFO DRT-0199]   Number of violations = 7787.
    ...
    [INFO DRT-0199]   Number of violations = 0.

Setup repair resized 639 cells and swapped 598 pins, and left -0.495 ns
(TNS -22.3 ns, 131 endpoints) on its own estimate. Detailed routing started
again over the whole partition, and with one antenna round the stage took
83 minutes. The router reported no violation, but sign-off found 424 clock
nets open (``clk`` itself, leaf nets, gated clocks and balance nets), each in
two pieces::

    fail opens: 424 of 70652 signal nets open: clk (port clk on Metal2 at
      1055.040 0.360 um does not reach clkbuf_0_clk/A), ...
    fail slow_1p08V_125C: 424 of 70219 loaded nets have no or partial
      parasitics (unrouted or open?)

The resized cells included flops, so their clock nets were among the nets
whose wires were taken out, and the incremental global route gave them no
complete guides. That sign-off run was stopped after its layout checks. Its
figures read on an open clock network (setup -0.880 ns, hold -0.120 ns at the
slow corner and -0.043 ns at the fast one) and are not used. The same fault
explains an earlier trial of the two rounds on the routed database of run
lane-c4-route-c, fast corner first, after which the slow corner read
-1.035 ns setup against -0.75 ns before, with the mean clock arrival 0.48 ns
earlier.

``eco.tcl`` now keeps the clock network out of the repair. Clock buffers,
gates and clock nets are dont-touch while it runs, and the flops too during
setup repair. Hold repair frees the flops, since it puts its buffers in
front of their data pins (with every flop kept it stopped on RSZ-3009). A
changed cell on a clock net, or a net left without wires, stops the stage.
Taking hold delay cells off failing setup paths ahead of the repair was
tried on the same database: only four such cells lie on those paths, and
``remove_buffers`` stopped with GRT-0703 inside the incremental global
route, so it is not in the flow.

The second round (commit 2fc2de2) kept 9,461 cells on 2,489 clock nets as
they were, and reached the same repair as the first::

    9461 cells on 2489 clock nets kept as they are
        final |  0 |  621 |  0 |  0 |  608 |  +0.2% |  -0.495 |  -4.6 |  -22.6 |  132 | u_loops/s13_err\[21\]$_DFF_PN0_/D
    [INFO RSZ-0046] Found 3 endpoints with hold violations.
        final |  0 |  3 |  0 |  +0.0% |  0.043 |  0.000 | u_cache/cache[363]$_DFF_PN0_/D
    1336 nets to route again

Its detailed route ended with no violation after five passes (7,763, 5,074,
5,017, 70, 0), and the antenna round that followed stopped::

    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net delaynet_61_clk

since a diode was to join a clock net still held dont-touch. The stage saved
no database. The clock network is now freed before routing (commit
fc95588), and that version has not run. With about 75 minutes per round it
did not fit in this session, so there is no routed, repaired partition yet,
and the fast round has not run at all.

Third round and the open trunk nets
-----------------------------------

The third slow round (commit fc95588, clock network freed before routing)
repeated the second exactly: the same repair (-0.495 ns, TNS -22.6 ns on its
own estimate), 1,336 nets routed again, the detailed route at 7,763, 5,074,
5,017, 70 and 0 violations, and two antenna rounds, in 4,712 s. The fast
round that followed read -0.036 ns of hold on 13_eco_slow.odb, added 61 hold
cells, and its detailed route stopped on the router's own connectivity
check::

    Error: clknet_2_1_0_u_cache\/g_context\[3\].cache_clk 3 pin not visited #guides = 14
    Error: u_refbuf/delaynet_35_clk 1 pin not visited #guides = 7
    ...
    [ERROR DRT-0206] checkConnectivity error.

All 274 nets it named are trunk nets, on the double-width rule. Sign-off's
routing check on 13_eco_slow.odb (``--only routing``, build/signoff/s13_routing)
found them open as well::

    fail opens: 425 of 70654 signal nets open: clk (port clk on Metal2 at
      1055.040 0.360 um does not reach clkbuf_0_clk/A), clknet_7_24__leaf_gclk_regs ...
    fail rules/Min_Area/Metal4: 284 ...
    fail rules/Min_Area/Metal5: 567 ...

No cell on those nets had moved between 12_routed.odb and 13_eco_slow.odb,
and none of their wires was taken out by the repair. The routed database
itself passed the routing check, and the top shows the same fault: its
separate antenna stage read the routed database back and left 42 trunk nets
open, where the database it read had none. So a trunk net read back from a
saved database comes out of a second detailed route open at its pins, with
pieces under the minimum area on Metal4 and Metal5, while the router reports
no violation for it in the same pass.

To test a remedy, 12_routed.odb was read back, the wires of its 995 trunk
nets were taken out, and the detailed router (four threads) routed them
from the guides stored with them, in 31 minutes (1,895, 63, 39, 0
violations). Sign-off's routing check passes on that database::

    PASS  routing      6 of 6 items passed, 808 s

``eco.tcl`` now takes out the wires of every trunk net before its detailed
route (commit 80e8bb4). The fourth slow round, with it, on four routing
threads, reached the same repair (-0.495 ns, TNS -22.6 ns, hold +0.043 ns on
its own estimate), routed 1,336 changed nets and the 995 trunk nets again
(5,841, 1,384, 1,288, 52, 0 violations) and one antenna round (9 nets, then
none), in 5,774 s.

Sign-off's routing check passes on its database (``--only routing``,
build/signoff/s13b_routing)::

    PASS  routing      6 of 6 items passed, 867 s

So the round no longer leaves an open net. Its timing has not been read by
sign-off, and the fast round has not run with the remedy.

Sign-off
--------

The routed database before the ECO round went through a whole sign-off run
(``final.tcl`` on ``12_routed.odb`` and the GDS in a folder of its own, then
``signoff run signoff/tqm_lane.toml -D pnr=build/pre -j 5``, 87 minutes)::

    SIGNOFF FAIL tqm_lane (not signed off): 25 passed; failed: electrical; open: slack, record

Electrical failed because the pending list of that commit still had the
fanout row and no slew row; both are now corrected. Cells and memories fill
57.1% of the core (1,079,700 um2 of cells and 451,950 um2 of memories in
2,683,527 um2), against 55.6% in run lane-c4-route-c.

=================  =========================================================
check              result
=================  =========================================================
slack              setup -1.183 ns at the slow corner (555 of 12,914
                   endpoints, 178 ns in all, ``u_accum/ref_select[0]`` to
                   ``ref_e_q[49]`` of context 3); hold -0.012 ns at slow and
                   -0.009 ns at fast, one endpoint (``obs_beam[1]`` to
                   ``u_seq/s0_beam[1]``)
electrical         13 pins in ``u_sender`` over the 0.8 ns transition limit
                   (0.858 ns); ``B_DOUT[3]`` of memory 0 at 67.16 fF against
                   64; no fanout miss, so that pending row is removed
drc, lvs           pass
routing, antenna   pass (no open, no rule broken)
others             design, size, placement, structure, crossings, equiv,
                   rtl, parasitics, corners, clocks, sdc, constrained,
                   exceptions, macros, grid, power, IR, gatesim, bench,
                   coverage and mutants pass (25 checks in all)
=================  =========================================================

Hold at the slow corner went from -0.143 ns (162 endpoints, run
lane-c4-route-c) to -0.012 ns at one input with the 0.2 ns margin of the tree
stage. The flow's scaled extraction read -1.157 ns on the same database,
26 ps short of sign-off.

The trunk check fails on this database with 703 pieces off Metal4 and Metal5
(longest 24 um, 4.2 of 159 mm of trunk wire; see runs/lane_trunks.rst), and
the scan check passes (16 chains of 397 to 398 flops).

What this leaves
----------------

* ``make lane-fill`` on this build runs the slow round again (its script
  changed) and then the fast round, about two and a half hours at eight
  threads. Sign-off then reads the repaired partition.
* Setup of about -0.5 ns is left after the slow round's repair, on the S13
  phase error (``u_loops/s13_err``) and the energy sums. Most of the rest is
  clock: the ungated register branch runs through 14 delay buffers of the
  tree builder to meet the gated branches, which pass two or three clock
  gates with balance buffers in series, and the derates act on the whole
  split. A shallower tree (fewer gate levels in series, or the gated
  branches balanced downwards) is the next step, with hold repair kept off
  the drivers of fanout trees.
* The fast round has not run, and fast hold read -0.04 ns after the first
  slow round.
