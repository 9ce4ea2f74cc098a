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
lane-c4-route-e (-1.64 against -1.03 ns). The worst paths at global route
were not read in this run.

Detailed route
--------------

Detailed routing on eight threads ended with no violation after five passes
(29,042, 3,072, 2,255, 35, 0), and three antenna rounds in the same session
(18 nets, then 3, then 1) each routed clean again, leaving no net over the
ratio. The stage took 6,796 s.

Extracted at the slow corner (``eco_slow.spef``), the routed database reads
-0.882 ns setup and -0.062 ns hold, against -1.032 and -0.143 ns in run
lane-c4-route-e. The worst setup endpoint is ``u_accum`` ``ref_e_q[46]`` of
context 3, the worst hold endpoint a scan data pin in ``u_seq``.

ECO round, not finished
-----------------------

The slow ECO round (``make lane-eco``) repaired on the extracted wires before
this record was written::

    0* | ... | -0.862 | -30.8 | -70.1 | 287 | u_accum/g_context\[3\].ref_e_q\[46\]$_DFF_PN0_/D
    final | ... | 87 resized | 102 pins swapped | -0.313 | -4.3 | -2.1 | 23 | (same endpoint)
    [INFO RSZ-0032] Inserted 16 hold buffers.

That is -0.313 ns on the round's own estimate, with hold at +0.032 ns. Its
detailed route had not ended when the session stopped, so the round wrote no
database. Fill, GDS, views and sign-off have not run on this run.
