Sixth routed partition, on the S12 energy rework
================================================

Run lane-c4-route-f takes the RTL of commit 234c212 (the S12 error energy
and aided product without their carry chains) through the partition flow
with three changes taken from the sign-off run of lane-c4-route-e:

* placement repair takes out rebuffer chains and repairs again for up to
  three rounds (commit 0c435f9), since the second repair of run
  lane-c4-place-f3 strung 43 sg13g2_buf_1 on ``u_accum`` ``ref_select[3]``;
* the tree allows 24 balance buffers a branch (commit e4f1178), since the
  ungated branch stopped 0.32 ns short of the target at 16 and its port
  registers failed port skew at sign-off;
* global route buffers each memory output whose load lies over 100 um away,
  beside the memory, and repairs slew and load with 10% margin (commit
  c18cc27).

It ran in a build of its own (``make lane-route BUILD=build/pnr``, four
threads a stage, eight for detailed routing) from commit e4f1178.

Placement
---------

The chain rounds ran as follows (``7_repair.odb.log``)::

    worst slack max -0.32
    round 1: 42 rebuffer cells drive only another rebuffer cell
    worst slack max -0.14
    round 2: 49 rebuffer cells drive only another rebuffer cell
    worst slack max -0.14
    round 3: 1 rebuffer cells drive only another rebuffer cell
    worst slack max -0.14
    1 rebuffer cells in chains after the rounds

``make lane-timing`` on the placed database reads -0.254 ns and TNS
-3.94 ns, within the goal of -0.43 ns, with ``u_accum`` ``ref_unselect[2]``
to ``ref_e_q[51]`` of context 0 as the worst path. The stage took 1,240 s
against 572 s with one round.

Clock tree and global route
---------------------------

=====================================  ==================  ==================
figure                                 lane-c4-route-e     lane-c4-route-f
=====================================  ==================  ==================
placed WNS, TNS                        -0.854, -78.4 ns    -0.254, -3.94 ns
ungated branch after balancing         2.742 ns, 16 bufs   3.309 ns, 21 bufs
balance target                         3.058 ns            3.282 ns
after the tree: setup, hold            -0.89, +0.06 ns     -0.64, +0.08 ns
global route: setup, TNS, hold         -1.64, -276, -0.16  -1.23, -147, +0.02
memory outputs buffered                none                48
overflow                               0                   0
cells, area after global route         68,495 (tree)       71,186, 1,081,225 um2
=====================================  ==================  ==================

Global route reads about 0.6 ns worse than the extracted wires did in run
lane-c4-route-e (-1.64 against -1.03 ns).

Detailed route and first ECO round
----------------------------------

Detailed routing on eight threads ended with no violation after five passes
(29,042, 3,072, 2,255, 35, 0), and three antenna rounds in the same session
(18 nets, then 3, then 1) each routed clean again. The stage took 6,796 s.
Extracted at the slow corner, the routed database reads -0.882 ns setup and
-0.062 ns hold, against -1.032 and -0.143 ns in run lane-c4-route-e.

The first ECO round (``make lane-eco``, 2,451 s) repaired on the extracted
wires to -0.313 ns on its own estimate, with hold at +0.032 ns::

    final | ... | 87 resized | 102 pins swapped | -0.313 | -4.3 | -2.1 | 23 | u_accum/g_context\[3\].ref_e_q\[46\]$_DFF_PN0_/D
    [INFO RSZ-0032] Inserted 16 hold buffers.

Fill, GDS and views followed. A whole sign-off was stopped after 46 minutes,
once these checks were in:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - design, structure, placement, grid, antenna, equiv, macros,
       crossings, parasitics, corners, coverage, routing, bench, lvs, rtl,
       sdc, exceptions, constrained
     - pass
   * - clocks
     - pass; port skew met, so its pending row was removed
   * - electrical
     - memory loads met (row removed); slew fails at two pins,
       output30395/A 1.025 ns and wire32642/X 1.021 ns
   * - slack
     - hold met everywhere; setup -0.720 ns, 122 endpoints, 18.86 ns in all
   * - size
     - fails, 54,856 cells against at most 54,000

The worst setup paths, grouped by register (from ``sta.tsv``)::

     6  -0.720  u_track/s4_read -> u_farrow/g_part[*].c2_5[*]
    54  -0.536  u_accum/g_context[*].ref_e_q[*] -> u_accum/g_context[*].ref_e_q[*]
     3  -0.267  u_track/s4_read -> u_farrow/g_part[*].dx_5[*]
     3  -0.248  u_rotator/dir9[*] -> u_rotator/y10[*]
    13  -0.239  u_accum/g_context[*].err_e_q[*] -> u_accum/g_context[*].err_e_q[*]

The path from ``s4_read`` runs through ``fanout32639`` and ``fanout32638``,
two sg13g2_buf_1 at fanout 8 that cost 0.45 and 0.62 ns. The round's design
repair had added them for a fanout miss, and the two slew pins sit on one of
its repeaters. A net that the repair creates has no extracted wire, so the
round times it as if it had none. The worst accumulator paths start at one
context's sums and end at another's, for example context 2 ``ref_e_q[6]``
to context 3 ``ref_e_q[46]``, where the launch branch is derated late and the
capture branch early below the context gates. Those paths never carry data,
since a context's sums load only when the S13 decodes select that context.
Timed with them false, the same database reads -0.289 ns at ``u_accum``
``ref_unselect`` and TNS -8.91 ns instead of -18.87 ns (OpenROAD on the
final database with sign-off's slow parasitics, which gives -0.720 ns and
-18.87 ns without them, as sign-off does).

Second ECO round
----------------

Commit f7d63d3 keeps sg13g2_buf_1 and sg13g2_buf_2 out of the round's design
and setup repairs and declares the paths between the sums of different
contexts false in function mode, with an assertion in ``tqm_lane_accum``
behind them (Verification chapter, section Sums of one context). The round
ran again from the routed database (``make -o lane-route lane-final``)::

    before repair: setup -0.819 ns, hold -0.062 ns
    final | ... | 87 resized | 91 pins swapped | -0.047 | -0.2 | -0.0 | 1 | u_accum/g_context\[3\].ref_e_q\[46\]$_DFF_PN0_/D
    [INFO RSZ-0032] Inserted 15 hold buffers.

It routed 230 nets and the 559 trunk nets again with one antenna round and
no violation left (3,441 s on six threads, shared with other runs). The
fast round found hold at +0.013 ns. Fill, GDS, views, the chain check (16
chains of 397, PASS) and the picture followed. The trunk check fails with
551 pieces. The abstract is the same as after the first round, and the
clock pin's latency in the slow view moved from 3.205 to 3.207 ns.

Whole sign-off (``signoff run signoff/tqm_lane.toml -D pnr=build/pnr -j 6``,
``build/signoff/lane_full2`` of the run's build, commit 76a8309, about 80
minutes) ended ``SIGNOFF FAIL``: 24 checks pass, electrical fails only on the
stale slew row, and size, slack and record are open::

    SIGNOFF FAIL tqm_lane (not signed off): 24 passed; failed: electrical; open: size, slack, record

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - electrical
     - every limit met; the pending row for slew had nothing left under it,
       which fails the check until the row goes (it is removed)
   * - slack
     - setup -0.301 ns, 63 of 12,769 endpoints, 5.82 ns in all; hold met
       at every corner (+0.040 ns slow, +0.071 ns typical, +0.005 ns fast)
   * - clocks
     - pass, port skew included
   * - size
     - 54,856 cells against at most 54,000 (pending)
   * - drc
     - pass, the deck's three items (4,108 s)
   * - every other check
     - pass (design, structure, placement, crossings, grid, equiv, antenna,
       macros, routing, bench, parasitics, corners, coverage, lvs, power,
       exceptions, constrained, sdc, rtl, ir, gatesim, mutants)

Worst setup paths by register::

    22  -0.301  u_accum/ref_select[*] -> u_accum/g_context[*].ref_e_q[*]
     3  -0.248  u_rotator/dir9[*] -> u_rotator/y10[*]
     3  -0.245  u_track/s4_read -> u_farrow/g_part[*].c2_5[*]
    13  -0.162  u_rotator/r_q[*] -> u_gain/pred_q[*]
     4  -0.144  u_seq/angle_unselect[*] -> u_seq/g_context[*].nco_q[*]

The round's own figure (-0.047 ns) was 0.25 ns better than sign-off. The
stage's own extraction of the result reads -0.29 ns, so extraction is not
the cause. The round repairs on the extracted parasitics, and a net whose
driver or loads it changes is then timed without a wire (EST-0027, no
estimate), so every resized path reads short. Estimating those nets from
placement first (``estimate_parasitics -placement`` before ``read_spef``) was
tried in a third round, and repair_design stopped at once on EST-0104
(inconsistent parasitics state). That change was reverted, and the third
round did not run. Sizing alone also cannot buffer, since rebuffering fails
without an estimate (RSZ-0075 on u_seq ``tap_select`` and u_accum nets).

What is left for the next run:

* ``u_accum`` ``ref_select`` drives seven loads at 75 fF from one flop
  (0.58 ns) ahead of the 52-bit sum, on the root branch, while the sums sit
  below the context gates;
* placement and its repair see ideal clocks, while the tree's late and
  early derates cost the routed paths about 0.45 ns, and hold repair after
  the tree may spend setup slack (``-allow_setup_violations``): a 0.74 ns
  delay cell sat on u_seq ``tap_select[2]`` at the head of the worst paths
  into ``u_loops`` in the routed database;
* the ECO round needs an estimate for the nets it changes.

Third ECO round
---------------

The third round (commits 6af206c to 3b12436 on the same routed database,
``make -o lane-route lane-final``, six routing threads) changes how the
repair sees the wires and splits the slow corner in two:

* an estimated round repairs setup and hold on placement estimates of every
  wire, so that a net it changes keeps a wire and can be buffered, with a
  setup margin of 0.15 ns;
* a sizing round follows on the extracted wires of that result, with a
  0.25 ns margin for the wires of resized cells' nets;
* delay cells are kept out of design and setup repair as the weakest
  buffers are, and the nets of a buffer that the repair removes are routed
  again.

On the second round's database the placement estimate read the groups of
endpoints within 0.15 ns of the extracted wires in most modules, but 0.14
ns optimistic at ``ref_e_q`` and 0.28 ns pessimistic in ``u_farrow``. Read
back on the extracted wires after the estimated round (the flow's own
extraction, scratch, not a stage), the other modules had improved and the
accumulator had not::

    group          second round (sign-off)   estimated round (extracted)
    ref_e_q        -0.301                    -0.541
    err_e_q        -0.063                    -0.437
    werr_q         +0.002                    -0.523
    u_rotator      -0.248                    -0.120
    u_farrow       -0.245                    +0.139
    u_gain         -0.162                    -0.008
    u_seq          -0.144                    -0.141
    u_loops        -0.087                    +0.090

The sizing round was added for that. Its log and the first round's::

    estimated:  final | 1 removed | 241 resized | 57 inserted | 178 pins | -0.157 (estimate) | u_rotator r_q[19]
                [INFO RSZ-0032] Inserted 7 hold buffers.   642 nets to route again
    sizing:     before repair: setup -0.541 ns, hold -0.007 ns
                final | 154 resized | 235 pins | -0.082 (own figure) | u_accum ref_e_q[46]
                [INFO RSZ-0032] Inserted 9 hold buffers.   382 nets to route again

Each slow round took about 54 minutes, most of it routing the 559 trunk nets
again. The fast round found hold at +0.023 ns and saved its input. The
stamp of the estimated round was written by hand after the sizing round was
added to the script, since the estimated round's branch did not change; a
rebuild runs it again.

Whole sign-off (``signoff run signoff/tqm_lane.toml -D pnr=build/pnr -j 6``,
``build/signoff/lane_full3`` of the run's build, on commit b143ee2, 82
minutes)::

    SIGNOFF FAIL tqm_lane (not signed off): 24 passed; failed: electrical; open: size, slack, record

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup -0.282 ns, 41 of 12,769 endpoints, 4.24 ns in all, worst
       ``u_accum`` ``ref_select[1]`` into context 3 ``ref_e_q[46]``; hold
       met
   * - electrical
     - fails on slew at four pins in ``u_accum``, worst ``_6839_/B2`` at
       0.8087 ns and context 2 ``err_word_q[46]`` D at 0.8083 ns (at most
       0.8), which the sizing round left
   * - size
     - 54,856 cells (unchanged netlist)
   * - drc
     - pass (4,890 s)
   * - every other check
     - pass, as after the second round (LVS, routing, antenna, equiv, rtl,
       gatesim, clocks, power, ir, mutants, coverage and the rest)

The slew row is new in signoff/pending, so the check reads open from here on.
The round gained little where it was needed: the accumulator's sums start
at ``ref_select``, ``ref_unselect`` and ``werr_select`` and cross the
accumulator through chains of repeaters that placement put there, and
sizing cannot shorten them. The trunk check reads 554 failures and the
chain check passes (16 chains of 397).

Trial for the next run
----------------------

A trial in a scratch build, not committed, ran the flow from synthesis to
global route on commit 200ee18 (the false paths between context sums
included) with two changes: a setup uncertainty of 0.70 ns instead of 0.25
ns on ``clk`` until the tree is built (a condition on ``::clock_tree_built``
in ``constraints/grade.tcl``), and hold repair after the tree without
``-allow_setup_violations`` (``flow/scripts/clock_tree.tcl``). A lower
``ABC_CLOCK_PERIOD_IN_PS`` (6,980) was tried first and mapped the same
netlist (58,733 cells), so it was dropped.

=====================================  ==================  ==================
figure                                 lane-c4-route-f     trial
=====================================  ==================  ==================
placed WNS at the uncertainty in use   -0.254 ns (0.25)    -0.811 ns (0.70)
after the tree: setup, hold            -0.64, +0.08 ns     -0.28, +0.07 ns
global route: setup, TNS, hold         -1.23, -147, +0.02  -0.71, -64, +0.13
overflow                               0                   0
cells, area after global route         71,186, 1,081,225   74,000, 1,113,245
=====================================  ==================  ==================

The trial's figures mix both changes with the false paths, which the
route-f figures do not have, so only a routed run can tell what each gives.

