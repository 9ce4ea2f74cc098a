Partition clock tree without delay chains
=========================================

The partition's clock passes up to three clock gates in series: the root gate
(``u_clocks/u_root/u_cell``), one of four context gates below it, and a unit
gate below those (the sum, late, hold and window gates of ``u_accum``, the
state and prediction gates of ``u_loops``, and so on). The ungated registers
of the port (66) and the gated registers of the root gate (1,979) sit beside
these gates. Run lane-cts-e rebuilt the tree stage (``make lane-cts``,
``flow/scripts/clock_tree.tcl``) on the placed and stitched database of run
lane-c4-route-d and judged it at that stage only. Nothing here was routed.

Cause
-----

In run lane-c4-route-d the tree builder balanced every register tree against
the latest gated branch with chains of its own delay buffers (254 in all, 14
in series in front of the root gate's registers). The stage then delayed
each gate by up to six ``clock_balance`` buffers to the mean arrival of the
root gate's registers, which by then included those chains. Clock pins sat
22 to 37 cells below the port at a mean arrival of 4.3 to 4.6 ns, and the
worst routed path, ``u_accum/ref_select[0]`` to ``ref_e_q[49]`` of context
3, parted from its capture clock at the root gate's output with 3.18 ns of
launch clock and 2.99 ns of capture clock below it. The derates act on all
of that.

What the tree builder does with the gates
-----------------------------------------

Trials showed how this OpenROAD builds gated trees:

* It moves every clock gate to the middle of the registers it drives, and
  builds the nets between gates as trees of their own (a macro tree of the
  gates and memories beside a register tree of the flops).
* With ``-no_insertion_delay`` it adds no delay buffers, but it then hangs
  each gate at a leaf of the register tree above it. A context gate 15 um
  from the root gate was reached through ten buffers, and the gated
  registers came out 2.1 ns later than the root gate's.
* A step that gathered the gates beside the root gate, gave their registers
  buffers of their own and built trees on those nets alone (``-clk_nets``)
  did not hold. The builder skips a net that a buffer drives (CTS-0105), so
  the root and context registers got no tree, and it moved the unit gates
  back to their registers.
* ``-delay_buffer_derate 0`` (through ``set_cts_config``, since the option of
  ``clock_tree_synthesis`` itself fails in this version's Tcl) still left all
  254 delay buffers.

Change
------

The stage now builds the tree as before, with sg13g2_buf_8 and sg13g2_buf_16
every 300 um, and then takes the builder's delay buffers out again (an odb
step, since ``remove_buffers`` left 36 of them, those in a gate's
hierarchy). Each branch is then balanced at its own driver: the root of the
register tree of the port, of the root gate and of each context gate
(``clkbuf_regs_*``), or the unit gate itself. The target is the mean arrival
over every register clock pin. A branch that is early gets sg13g2_buf_8
cells in front of its driver, in up to three passes, the first at 0.15 ns a
buffer and the next at the delay measured. A branch later than the target
stays as it is. The memories keep the early clock of the builder's gate tree.
Balanced to the target like the registers, one memory took 14 buffers in
series and missed hold at its data input by 0.04 ns after the stage, since
its hold time is 0.94 ns. Left early, its inputs hold with 0.63 ns to spare
before repair, and its read paths gain the time.

The settings are in ``flow/tqm_lane/back_end.tcl``:

==========================  ==============================  ====================
setting                     run lane-c4-route-d             now
==========================  ==============================  ====================
``cts_buffers``             sg13g2_buf_4, sg13g2_buf_8      sg13g2_buf_8, sg13g2_buf_16
``cts_buffer_distance``     200 um                          300 um
builder's delay buffers     254 kept                        removed
``balance_target``          root gate's registers           mean of every register
``balance_limit``           6 a gate                        16 a branch
==========================  ==============================  ====================

Trials before repair
--------------------

Each trial ran the stage's script up to timing repair on a copy of
``9_stitched.odb`` at one thread, and each saved database was then read
again and measured the same way: slow corner, grade derates and
uncertainty, placement parasitics with the clock wires on Metal4 and Metal5.
Latency is the mean rising arrival at the clock pins of a branch. Depth
counts the cells between the port and a clock pin. The uncommon clock is that
of the path ``u_accum/ref_select[0]`` to ``ref_e_q[49]`` of context 3 below
the point where launch and capture part (the root gate in every trial but
the first), late for launch and early for capture. The baseline is the saved
database of run lane-c4-route-d, after its repairs, and its figures before
repair are from its log.

.. list-table::
   :header-rows: 1

   * - trial
     - clock buffers (balance)
     - latency: root gate's registers, contexts, port's registers, other gates (ns)
     - depth, most pins
     - setup WNS, TNS (ns), endpoints
     - hold WNS, TNS (ns), endpoints
     - uncommon clock (ns)
   * - lane-c4-route-d
     - 2,443 (254 delay, 130 balance)
     - 4.33, 4.55 to 4.59, 4.61, 4.55
     - 22 to 28, up to 37
     - -3.92, -218.7, 690 (log)
     - -0.66 (log)
     - 3.18 + 2.99
   * - t1: ``-no_insertion_delay``
     - 2,092 (18)
     - 2.86, 4.99 to 5.04, 1.05, 2.34
     - 15, 21 to 29
     - -2.17, -356.4, 612
     - -3.62, -3,958, 4,041
     - 1.34 + 3.09
   * - t4: gates gathered, own register buffers, ``-clk_nets``
     - 1,901 (228)
     - 2.93, 3.73 to 3.75, 1.73, 1.97
     - 11 to 16, 18
     - -1.62, -190.6, 448
     - -1.75, -838.1, 1,797
     - 2.05 + 2.56
   * - t6: delay buffers removed by ``remove_buffers``, target the mean
     - 2,176 (36 delay left, 81)
     - 3.44, 3.70 to 3.77, 2.05, 2.26
     - 13 to 17, 20
     - -2.08, -143.2, 473
     - -1.48, -220.7, 724
     - 2.31 + 2.16
   * - t7: as t6, target the latest branch
     - 2,356 (36, 261)
     - 3.66, 4.10 to 4.14, 2.05, 2.26
     - 17 to 20, 22
     - -1.85, -153.6, 458
     - -1.84, -497.9, 1,336
     - 2.53 + 2.53
   * - t8: as t6, sg13g2_buf_8 and _16 at 300 um
     - 1,949 (26, 56)
     - 3.07, 3.24 to 3.29, 1.90, 2.22
     - 11 to 14, 18
     - -2.20, -126.0, 454
     - -1.09, -105.7, 307
     - 2.00 + 1.88
   * - t10: every delay buffer removed, up to 16 a branch, memories balanced
     - 2,265 (206)
     - 3.55, 3.78 to 3.83, 2.91, 3.12
     - 12 to 17, 21
     - -2.89, -120.2, 461
     - -0.86, -117.9, 557
     - 2.42 + 2.25
   * - t11: as t10, sg13g2_buf_8 and _16 at 400 um
     - 2,016 (177)
     - 3.13, 3.30 to 3.36, 2.80, 3.08
     - 11 to 13, 18
     - -3.03, -112.6, 476
     - -0.64, -45.9, 288
     - 2.05 + 2.01
   * - t9: as t10, sg13g2_buf_8 and _16 at 300 um
     - 2,039 (172)
     - 3.07, 3.28 to 3.34, 2.77, 3.08
     - 11 to 14, 18
     - -3.03, -109.8, 441
     - -0.57, -37.6, 262
     - 1.99 + 1.91
   * - t12: as t9, memories left early (the change)
     - 1,953 (86)
     - 3.07, 3.29 to 3.33, 2.77, 3.08 (memories 1.65)
     - 11 to 14, 18
     - -3.06, -102.8, 391
     - -0.36, -20.4, 196
     - 2.00 + 1.94

Clock buffers exclude the builder's dummy loads (614 to 672). In every trial
the worst setup path before repair is a clock gating check at a unit gate's
enable (``u_config/access_addr[5]`` to the sum gate of context 2, or its
clone), since the builder moves the gates away from their enable logic. The
same check was the worst in run lane-c4-route-d (-3.92 ns), and repair takes
it off the top of the list. None of the 74 slew violations of the trials is
on a clock pin. Those listed in t8 are gate and scan enables and their
drivers, and the stage's late design repair clears them.

The bigger buffers at 300 um take the registers of most branches from 14 to
17 cells below the port to 11 to 14. At 400 um the figures barely differ.
Setup before repair reads worse in t9 than in t8 because that gating check
starts at a register on the port, which the balance makes 0.9 ns later.
Hold repair sees a much smaller task: 1,078 (e1) and 900 (e2) endpoints under
its 0.2 ns margin against 3,564 in run lane-c4-route-d.

The branches that remain far apart are the port's registers and the three
gates on the port (``u_seq`` select, ``u_refbuf`` and ``u_config`` data). They
are two gate levels above the rest and need 1.2 to 1.7 ns, so each takes 16
sg13g2_buf_8 in series. The gates then reach the target (3.06 ns) within
0.07 ns, and the port's registers end 0.3 ns early (2.75 ns).

Whole stage
-----------

The whole stage ran twice on the change, first with the memories balanced
(the settings of t9, e1) and then with them left early (t12, e2). Figures are
after the stage's setup, hold and slew repair, with placement parasitics,
read again from the saved database.

.. list-table::
   :header-rows: 1

   * - figure
     - lane-c4-route-d
     - e1 (memories balanced)
     - e2 (the change)
   * - setup WNS, TNS, endpoints
     - -0.901 ns, -109.1 ns, 436
     - -0.680 ns, -58.4 ns, 311
     - -0.712 ns, -55.5 ns, 273
   * - hold WNS, endpoints
     - +0.067 ns, 0
     - -0.042 ns, 1 (memory data input)
     - +0.109 ns, 0
   * - hold buffers inserted
     - 3,424
     - 1,012
     - 878
   * - cells, standard cell area
     - 70,940, 1,079,514 um2
     - 68,140, 1,050,033 um2
     - 67,921, 1,045,795 um2
   * - uncommon clock of the path above
     - 3.18 + 2.99 ns
     - 1.99 + 1.91 ns
     - 2.00 + 1.94 ns
   * - trunk nets on the double rule
     - 995
     - 587
     - 505
   * - stage time
     - about 45 minutes at four threads
     - 16 minutes at three threads
     - 19 minutes at three threads

At this stage the path ``u_accum/ref_select[0]`` to ``ref_e_q[49]`` of
context 3 reads -0.12 ns, against -0.74 ns on the database of run
lane-c4-route-d. The worst path is now ``u_config/access_addr[5]`` to
``err_e_q[49]`` of context 2 (-0.712 ns). It starts at a register on the
port, behind its 16 balance buffers (2.78 ns late), and ends at a register
on a clone of the sum gate that placement repair made (2.57 ns early). The
two clocks share nothing below the port::

    0.314    0.314 ^ clk (in)
    0.267    0.581 ^ clock_balance_128598/X (sg13g2_buf_8)
    ...                                           16 balance buffers
    0.110    2.319 ^ clkbuf_regs_0_clk/X (sg13g2_buf_16)
    0.009    2.776 ^ u_config/access_addr[5]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
    ...
    0.127   11.262 ^ clone_1_u_accum/g_context[2].u_sum_gate/u_cell/GCLK (sg13g2_slgcp_1)
   -0.712   slack (VIOLATED)

The memories' hold at their inputs, which e1 missed, is met in e2 with hold
repair at its 0.2 ns margin, and 134 fewer hold buffers were needed.

A third whole stage (e3, on a copy of the script, not committed) left the
port's registers unbalanced as well, at 1.07 ns. Setup repair reached
-0.59 ns, but hold repair then put 1,063 buffers on the paths from those
registers into the gated ones (1,704 endpoints under its margin), and the
stage ended at -1.419 ns (TNS -100.8 ns, 380 endpoints) and -0.111 ns hold,
worst from ``u_config/access_addr[5]`` to ``u_seq/s1_live``. The port's
registers therefore stay balanced.

Global route, a first look
--------------------------

The global route stage (``flow/scripts/global_route.tcl``, two minutes at
three threads) and ``scripts/check_trunk_guides.tcl`` ran once on the saved
database of e2. Nothing was routed in detail.

.. list-table::
   :header-rows: 1

   * - figure
     - lane-c4-route-d
     - e2
   * - overflow, wirelength
     - 0, 5,355,979 um
     - 0, 5,266,850 um
   * - WNS, TNS, hold (ns)
     - -1.37, -350.3, -0.17
     - -1.21, -205.5, +0.06
   * - trunk guide off Metal4/Metal5
     - 14.4 um on TopMetal1 (1 trunk)
     - 14.4 um on TopMetal1 on each of 3 trunks (FAIL)
   * - pin stacks in neighbouring gcells
     - 215 pairs on 201 trunks
     - 153 pairs on 141 trunks

The three failing trunks (``clknet_1_1_0_cclk[0]``, ``[2]`` and ``[3]``) get
their TopMetal1 guide from antenna repair, which put 72 jumpers on 58 nets, as
in run lane-c4-route-d. That fault is the global route stage's and is open.

What was run
------------

The database and the stage's inputs were copied from the build of run
lane-c4-route-d into ``build/cts/tqm_lane``. Each trial is the stage's script
cut before timing repair, with the measurement appended and its settings
changed in the copy, run at one thread::

    LEVEL=tqm_lane BUILD=build/cts/tqm_lane INPUT=build/cts/tqm_lane/9_stitched.odb \
      OUTPUT=build/cts/tqm_lane/t9.odb openroad -exit -no_init -threads 1 build/cts/exp/t9.tcl

The whole stage ran as the Makefile runs it, at three threads (an override
file with ``set_thread_count 3`` through ``FLOW_OVERRIDES``)::

    FLOW_OVERRIDES=build/cts/threads3.tcl LEVEL=tqm_lane BUILD=build/cts/tqm_lane \
      INPUT=build/cts/tqm_lane/9_stitched.odb OUTPUT=build/cts/tqm_lane/10_cts.odb \
      flow/stage.sh build/cts/tqm_lane/10_cts.odb build/cts/tqm_lane/logs/10_cts.odb.log \
      flow/scripts/clock_tree.tcl build/cts/tqm_lane/9_stitched.odb flow/stage.sh \
      flow/scripts/common.tcl constraints/grade.tcl flow/tqm_lane/settings.tcl \
      constraints/tqm_lane.func.sdc flow/tqm_lane/back_end.tcl flow/scripts/post_place.tcl \
      -- openroad -exit -no_init -threads 3 flow/scripts/clock_tree.tcl

The measuring script is not part of the flow, and the trials' scripts are not
kept in the repository.

What is open
------------

* Nothing here was routed in detail. The tree is judged at the tree stage
  on placement parasitics, with one look at global route, and routing moved
  slack by a few tenths of a nanosecond in earlier runs. The next partition
  run (route, extraction and sign-off) shows whether the gain holds, and
  ``make lane-trunks`` has not run on this tree. The trunk guide check fails
  on three antenna jumpers, as above.
* The context branches stay about 0.25 ns later than the target and spread
  over 0.6 ns inside each context, since the target is the mean and the
  stage never speeds a branch up.
* The port's registers and the three gates on the port are delayed through
  16 buffers in series, and the registers still end 0.3 ns early. Their
  chain sets the worst path at this stage. A delay cell in place of most of
  those buffers would need fewer cells, and it has not been tried.
* The builder still moves every gate to the middle of its registers, so the
  enable nets grow long and the gating checks lead the list before repair.
* The partition's clock latency drops by about 1.3 ns, so its timing views
  change, and the top's tree, which counts each partition with its view's
  latency, has to be balanced again. That has not run.
* Figures measured in the stage's own session and on the saved database
  differ a little (hold before repair of t9: 336 endpoints in the session,
  262 read again). The tables use the saved databases throughout.
