Seventh routed partition, on the folded netlist
===============================================

Run lane-c4-route-g takes the folded netlist (inverters folded into their
drivers, runs/lane_size.rst) through the partition flow of commit b91b2f7,
with the ECO rounds of lane-c4-route-f. It ran in its own build
(``BUILD=build/fi``), four threads a stage and eight for detailed routing.
Run lane-c4-route-g2 is the same routed database with the sizing round done
again in passes (``BUILD=build/fj``, a copy of build/fi up to detailed
routing, run with ``make -o lane-route``).

Placement to detailed route
---------------------------

================================  ==================  ==================
figure                            lane-c4-route-f     lane-c4-route-g
================================  ==================  ==================
after the tree: setup, hold       -0.64, +0.08 ns     -0.14, +0.16 ns
global route: setup, TNS          -1.23, -147 ns      -0.81, -48.8 ns
overflow                          0                   0
detailed route                    0 violations        0 violations, 5,412 s
extracted before ECO: setup, TNS  -0.882, -70.1 ns    -0.23, -0.71 ns
extracted before ECO: hold        -0.062 ns           +0.08 ns
================================  ==================  ==================

The router ended with no violation after five passes and one antenna round
(16 nets).

ECO rounds
----------

The first estimated round stopped 72 s in::

    [ERROR ODB-0372] Attempt to disconnect iterm _26_/C of dont_touch net net30614

The round holds every data net into a clock cell as dont_touch, so that
repair_design does not try to buffer a clock gate's enable. net30614 is
u_config's gate enable. It also drives ``_26_`` (sg13g2_nor3_1), and the
setup repair tried to swap that gate's inputs. Commit 62f83c7 holds the
other loads on such nets and the buffers that drive them too (40 cells), and
the round then ran through.

============================================  ==========  ==========
round (``make lane-eco``)                     setup (ns)  hold (ns)
============================================  ==========  ==========
estimated, before repair (placement wires)    -0.411      +0.021
sized, before repair (extracted)              -0.074      +0.094
fast, before repair (extracted)               +2.891      +0.032
============================================  ==========  ==========

The estimated round resized 137 cells, added 26 buffers and 2 hold buffers
and routed 387 nets again (1,688 s). The sizing round, in one pass at a
margin of 0.25 ns, resized 58 cells and swapped pins on 77 (1,954 s). The
fast round found nothing to repair.

Sign-off of lane-c4-route-g
---------------------------

``signoff run signoff/tqm_lane.toml -D pnr=build/fi -j 6 --out
build/signoff/lane_g`` (97 minutes, DRC 5,818 s)::

    SIGNOFF FAIL tqm_lane (not signed off): 24 passed; failed: size,
      electrical; open: slack, record

Size and electrical failed only on their pending rows, under which nothing
failed any more: the size check counts 52,851 cells against at most 54,000,
and no pin is over the slew limit. DRC, LVS, equivalence, gate-level
simulation, mutants, clocks (port skew 0.394 ns) and hold at every corner
(+0.023 ns at fast) passed. Setup missed by 0.141 ns on two endpoints::

    fail setup/func/slow_1p08V_125C: -0.14059 ns (at least 0),
      u_rotator/quad7[0]$_DFF_PN0_/Q to u_rotator/x8[18]$_DFF_PN0_/D;
      2 of 12690 endpoints miss, by 0.2014 ns in all

The sizing round had read -0.074 ns before it started, so the round left the
rotator's paths worse than it found them. The resizer times a resized cell's
nets as if they had no wire, so it did not see what its 58 upsized cells
cost on those wires. Which of them loaded the rotator's paths was not traced.

Sizing in passes (lane-c4-route-g2)
-----------------------------------

Commit fd5c5b8 makes the sizing round size only (no buffering, cloning, pin
swap or buffer removal), read the extracted wires again after each pass, and
stop at a margin of 0.1 ns or after four passes. A net that keeps its pins
keeps its extracted wire, so each pass is timed on real wires. The estimated
round ran again unchanged and gave the same -0.074 ns. Then::

    sizing pass 1: setup 0.002 ns on the extracted wires
    sizing pass 2: setup 0.002 ns on the extracted wires
    sizing pass 3: setup 0.002 ns on the extracted wires
    sizing pass 4: setup 0.002 ns on the extracted wires

The passes resized 8 cells in all and routed 16 nets again (1,928 s). The
worst paths left are u_rotator's carry chains (turn10[9] to r_q[19], turn9[6]
to y10[18], quad7[0] to x8[18]), about 50 small gates long, where sizing
finds no further move. The flow's own extraction of the final database reads
+0.002 ns setup and +0.091 ns hold at the slow corner.

Sign-off of that database (``signoff run signoff/tqm_lane.toml -D
pnr=build/fj -j 6 --record --out build/signoff/lane_g2``, 95 minutes, DRC
4,034 s)::

    fail setup/func/slow_1p08V_125C: -0.006825 ns (at least 0),
      u_rotator/turn10[9]$_DFF_PN0_/Q to u_rotator/r_q[19]$_DFF_PN0_/D;
      1 of 12690 endpoints miss, by 0.006825 ns in all
    SIGNOFF OPEN tqm_lane (not signed off): 26 passed; open: slack

Sign-off reads 9 ps worse than the flow's extraction here, which scales the
nominal rules by 1.11 where sign-off takes 1.12.

Weak buffers off the last paths (lane-c4-route-g3)
--------------------------------------------------

The three paths that were left still pass sg13g2_buf_1 and sg13g2_buf_2
cells that placement put on nets of 3 to 13 fF, at 0.16 to 0.20 ns each.
Commit e69a2f5 adds a last stage to ``make lane-eco``
(``flow/scripts/eco_paths.tcl``). At the slow corner, on extracted wires, it
removes every weak buffer that drives a single load on a path still within
0.05 ns. It then routes the joined nets and the trunks again, as the rounds
do. Under the incremental global route, ``remove_buffers`` stopped with
GRT-0703 on a joined net, so the stage takes the wires off and removes the
buffers before that route starts. It ran on a copy of build/fj
(``build/fk``), with its two commands as ``make -n`` prints them and
``make -o lane-eco`` for fill, GDS and views::

    before: setup 0.0024 ns
    3 endpoints within 0.05 ns, 6 weak buffers on their paths:
      u_rotator/place20851 u_rotator/place23158 u_rotator/place25129
      u_rotator/place21222 u_rotator/rebuffer30774 u_rotator/rebuffer30773
    after removal: setup 0.0491 ns, with the joined nets timed without wire

Detailed routing ended with no violation after six passes and no antenna
net (1,541 s for the stage). The flow's extraction of the final database
reads +0.04 ns setup and +0.09 ns hold at the slow corner.

Whole sign-off (``signoff run signoff/tqm_lane.toml -D pnr=build/fk -j 7
--record --out build/signoff/lane_g3``, 71 minutes, DRC 3,861 s)::

    figures: ... setup_slack_ns=0.03279 hold_slack_ns=0.023686
      timed_endpoints=57720 exceptions=7 excepted_endpoints=722
    SIGNOFF PASS tqm_lane: 27 passed; not applicable: lock, frozen, rebuilt,
      levels, goals, faults, record

The run wrote its figures to runs/signoff.csv.

=====================  ===============  ===============  ===============
figure (sign-off)      lane-c4-route-g  lane-c4-route-g2 lane-c4-route-g3
=====================  ===============  ===============  ===============
setup, slow            -0.141 ns        -0.007 ns        +0.033 ns
failing endpoints      2                1                0
hold, fast             +0.023 ns        +0.024 ns        +0.024 ns
port skew              0.394 ns         not read         0.393 ns
cells placed           68,861           68,861           68,855
verdict                FAIL             OPEN             PASS
=====================  ===============  ===============  ===============

The stage's run by hand (rather than under make) was needed only because
the sign-off of lane-c4-route-g2 was still reading build/fj. A build from a
clean checkout runs it as the last step of ``make lane-eco``.

Trunks and chains
-----------------

``make lane-trunks`` fails with 458 failures on lane-c4-route-g, 454 on
lane-c4-route-g2 and 450 on lane-c4-route-g3 (554 for lane-c4-route-f). The
trunk nets keep their double rule. On lane-c4-route-g3, 1,841 um on Metal3
and 995 um on Metal2 of 130 mm of trunk wire run off the trunk layers,
longest 32.6 um. ``make lane-chains`` passes with
16 chains of 397 flops (6,352 flops).
