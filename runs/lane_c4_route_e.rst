Fifth routed partition, with the S2 root enable and the shallower tree
======================================================================

Run lane-c4-route-e takes the partition from synthesis again after the one
RTL change since the freeze (commit 2a92912: the root enable covers S2, for
the failing bench run ``test=gating``), with the placement repair of commit
68b717b and the clock tree of run lane-cts-e (merged as 75d2392). It ran in
a build of its own with four threads a stage and eight for detailed routing
(``make lane-route BUILD=build/pnr``).

Placement
---------

The new netlist placed differently from run lane-c4-route-d, and the
placement repair strung a chain of 58 rebuffer cells on the worst path
(``u_accum/werr_select[2]`` to ``werr_q[0]`` of context 3, -0.923 ns). The
stage now takes such chains out and repairs again::

    worst slack max -3.10
    worst slack max -0.80
    95 rebuffer cells drive only another rebuffer cell
    worst slack max -0.81
    worst slack max -0.75

=================  ===================  ===================
figure             lane-c4-route-d      lane-c4-route-e
=================  ===================  ===================
before repair      -1.52 ns             -3.10 ns
placed WNS         -0.393 ns            -0.854 ns
placed TNS         -77.1 ns             -78.4 ns
worst path         ``u_loops/s13_err``  ``u_loops/s13_err``
cells, area        64,005, 920,668 um2  64,486, 926,168 um2
=================  ===================  ===================

The placed figures are ``make lane-timing`` (placement parasitics); the
u_accum paths now read -0.125 ns. The S13 phase error, 46 stages from
``u_gain/pred_i_positive``, sets the slack in both runs. In this placement a
weak ``sg13g2_o21ai_1`` drives 45 fF on it with a 0.70 ns transition, and
the repair, which takes the worst quarter of the endpoints, left it.

Clock tree and global route
---------------------------

The tree stage took the builder's 195 delay buffers out and balanced each
branch at its own driver to 3.058 ns in 83 buffers. After its repairs it
reads -0.89 ns setup (TNS -93.1 ns) and +0.06 ns hold at 68,495 cells and
1,053,560 um2, against -0.712 ns for the same tree on the placement of run
lane-c4-route-d (run lane-cts-e2). The twenty worst endpoints are
``u_loops/s13_err`` (-0.89 ns), then ``u_accum`` reference sums (-0.78 ns).

Global route ended with no overflow and -1.64 ns setup (TNS -276 ns) and
-0.16 ns hold on global-route parasitics, in 125 s.

Detailed route
--------------

Detailed routing on eight threads ended with no violation after seven
passes (29,593, 3,032, 2,447, 35, 3, 3, 0) in 62 minutes, and two antenna
rounds in the same session (29 nets, then 2) each routed clean again, so no
net breaks the ratio at the end. The stage took 6,734 s::

    [INFO DRT-0199]   Number of violations = 29593.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

Sign-off's routing check passes on 12_routed.odb (``--only routing``,
build/signoff/r12_routing, 783 s): no open net, no rule broken, 3,988,600 um
of wire.

Not run
-------

The ECO rounds, fill, GDS, views and sign-off have not run on this database.
The top has not been placed against its views, whose clock latency is about
1.3 ns shorter than that of run lane-c4-route-d.
