Routed top on the views of lane-c4-route-d
==========================================

This pass routes the top on the partition's views of run lane-c4-route-d
(``build/p4/tqm_lane``), from the global route of run top-c4-groute-e on,
after finding which stage left 42 clock nets of run top-c4-route-e open.
Figures are at the slow corner in function mode with the grade derates, from
the flow's own estimates unless a sign-off run is named.

Why 42 clock nets were open
---------------------------

Sign-off of run top-c4-route-e found 42 signal nets open, each a clock net
whose wire missed a Metal1 pin (``build/signoff/top_nodrc``)::

    fail opens: 42 of 27961 signal nets open: clknet_leaf_1_clk
      (clock_balance_716198/A on Metal1 at 3246.285 1687.980 um does not
      reach clkbuf_leaf_1_clk/X), ...

The stage databases were compared with a connectivity trace of every clock
net in OpenROAD (wires, vias and pin shapes), and with sign-off's routing
check on a copy of ``14_routed.odb`` laid out as its files expect
(``--only routing --out build/signoff/q3_routed_routing``):

.. list-table::
   :header-rows: 1

   * - database of top-c4-route-e
     - open clock nets
   * - ``14_routed.odb`` (detailed route)
     - 0 (sign-off's routing check passes, no Min_Area mark either)
   * - ``15_antennas.odb`` (antenna stage)
     - 42
   * - ``final.odb`` (fill)
     - 42

All 42 carry the rule ``clock_trunk``, and none of the 537 clock nets on the
default rule is open: 42 of the 388 trunks on the rule broke. Their guides
are the same in all three databases and reach the Metal1 pins, and the
cells of ``clock_steer_net_3`` did not move. What broke is the wire. In
``clock_steer_net_3`` the antenna stage's router replaced a jog on Metal5 near x = 187 um with a
Metal4 jumper, and the rest of the Metal5 trunk, from 189.1 to 241.0 um, was
written back as a path of one point::

    NEW Metal5 ( 25920 318780 200 ) ( 186720 * 200 )
    NEW Metal5 ( 189120 318780 200 )

The antenna stage started the detailed router on the saved routed database,
so the router read every routed wire back in. In the router's published
sources (``io.cpp``) that reader sets a routed path's width from the layer,
not from the net's rule, and the trunks it reworked came out broken, with 0
violations reported. The source of the installed build was not read. Within the session that routed them, the router keeps
its own wires and does not read them again, which is how the partition
repairs its antennas, with no open net in run lane-c4-route-d. The partition's
first ECO round, which routes again in a new session, left 424 clock nets
open with no violation reported, which fits the same fault. The 58 Min_Area marks on Metal4 and Metal5 of the same run sit on the
ends of the lost pieces (``clock_steer_net_3`` at 189.120 and 240.960 um).

Fix
---

* The antenna rounds on the routed wires now run in the detailed route's own
  session (``detail_route.tcl``), up to two rounds at a margin of 15%, and the
  separate antenna stage (``top-antennas``, ``route_antennas.tcl``) is gone.
  The route writes ``14_routed_first.odb`` before its first round.
* Each memory output with a load more than 100 um away gets an sg13g2_buf_4
  north of its pin at global route (``A_DOUT[58]`` of the results memory
  drove 76.2 fF against 64 fF through a 270 um wire).

Global route (top-c4-groute-f)
------------------------------

Commit 8d3c787, ``ROUTE_THREADS=4 make -o lane-final-views -o top-diodes
top-route BUILD=build/p4`` (global route on three threads)::

    memory outputs buffered: 32
    after repair at global route: 28712 cells, 463253 um2 of standard cells
    nets across partitions: 0
    tns max -7.44
    worst slack max -0.34
    worst slack min -0.04
    [INFO ANT-0002] Found 5 net violations.

The same stage in run top-c4-groute-e gave -0.34 ns, -7.39 ns and -0.04 ns:
the memory buffers cost nothing visible at global route. Setup repair took 7
of the 32 buffers off again. The other items were judged on the database of
top-c4-groute-e before routing:

.. list-table::
   :header-rows: 1

   * - item from top-c4-route-e's sign-off
     - at global route
   * - test controls' slew (4.46 ns at ``scan_out_gate_6/B``)
     - no slew violator on ``scan_en`` or ``test_mode`` with the test
       controls free; the worst slews are clock pins of ``u_edge2``
       (1.04 ns), see Sign-off without the deck
   * - setup at ``u_lane2/cfg_wdata`` (-1.21 ns)
     - +0.64 ns (``cfg_wdata[10]``); sign-off timed the capture clock
       through ``clock_steer_net_3``, one of the open nets
   * - recovery at ``u_edge3`` (-0.64 ns)
     - +0.09 ns; sign-off's capture clock passed ``clknet_leaf_1_clk``,
       also open
   * - hold at ``scan_in[5]`` and the results buffers (-0.47 ns)
     - +0.14 ns at ``scan_in[5]``, -0.07 ns at lane 0's results buffer;
       the register branch's delay chain passes ``delaynet_190_clk``, open
       in that run

Since three of the four timing items ran through open clock nets at
sign-off, no repair was added for them before a sign-off run on closed nets.

Detailed route (top-c4-route-f)
-------------------------------

The routing stage ran on four threads from the global route above, and its
log reads, for the first route and the two antenna rounds::

    [INFO DRT-0199]   Number of violations = 26091.
    [INFO DRT-0199]   Number of violations = 6460.
    [INFO DRT-0199]   Number of violations = 5583.
    [INFO DRT-0199]   Number of violations = 240.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 03:23:03, elapsed time = 01:05:30
    [INFO ANT-0002] Found 173 net violations.
    antenna round 1 after detailed route
    [INFO GRT-0015] Inserted 226 diodes.
    [INFO DRT-0199]   Number of violations = 6049.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 18 net violations.
    antenna round 2 after detailed route
    [INFO GRT-0015] Inserted 28 diodes.
    [INFO DRT-0199]   Number of violations = 777.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 3 net violations.

.. list-table::
   :header-rows: 1

   * - route
     - violations after each pass
     - elapsed
   * - first
     - 26,091, 6,460, 5,583, 240, 152, 122, 70, 0
     - 65.5 min
   * - antenna round 1 (226 diodes)
     - 6,049, 781, 662, 43, 37, 37, 0
     - 62 min
   * - antenna round 2 (28 diodes)
     - 777, 52, 44, 0
     - 12 min

The first round stood at 37 violations for two passes, all within 25 um
above the results memory's pins (x = 1,667 to 1,692 um, shorts on Metal2 and
Metal3 among nets of ``u_results/u_sram``), and the sixth pass cleared them
in 25 minutes on what was nearly one thread. The memory buffers stand in the
same row, which may have crowded it. The stage took 8,770 s in all.

The connectivity trace finds no open net of any kind in ``14_routed.odb``.
The three nets still over the ratio are ``ref_q[23]``, ``steer_net_31`` and
the clock leaf ``clknet_3_2__leaf_u_edge1/ref_clk`` (cumulative ratios 264,
238 and 430 against 200 in the flow's check).

Fill, GDS and checks
~~~~~~~~~~~~~~~~~~~~

``make -k -o lane-final-views -o top-route top-gds top-final-chains
top-final-image top-trunks BUILD=build/p4``: fill 82 s, GDS 17 s with the
partition's layout from ``build/p4/tqm_lane/final.gds``. The flow's own
extraction reads::

    tns max -6.79
    wns max -0.55
    worst slack min -0.35
    scan_out_gate_6/B                       0.80    1.53   -0.73 (VIOLATED)
    clkbuf_6_21__f_clk_regs/X                 8     13     -5 (VIOLATED)

No memory output is over its load in the flow's extraction. The worst slew is
on ``test_mode``: the port buffer drives an sg13g2_buf_1 that repair at global
route added, and that drives 1.4 mm of wire to ``scan_out_gate_6`` (0.24 pF).
The same stage's estimate had it within the limit. The next worst, 1.41 ns at
``u_lane2/cfg_wdata[12]``, is another such sg13g2_buf_1 with 950 um of wire.
The fanout of 13 on ``clkbuf_6_21__f_clk_regs`` counts diodes that the
antenna rounds hung on that clock leaf.

``make top-final-chains`` passes (2,655 of 2,655 flops on 8 chains, 0
problems). ``make top-trunks`` fails with 513 failures (103 of 473 trunks along the
channels without the rule, and 410 pieces off the trunk layers over 2 um, the
longest 35.7 um). The routed picture is runs/tqm_top_routed.png.

Sign-off without the deck
-------------------------

``signoff run signoff/tqm_top.toml -j 3 -D pnr=build/p4 --only
layout,logic,timing,lvs --out build/signoff/top_p4`` took 31 minutes::

    SIGNOFF FAIL tqm_top (not signed off): 13 passed; failed: structure,
      crossings, antenna, lvs, slack, clocks, electrical, constrained

Routing, parasitics and LVS's own items now pass: no net is open, no rule is
broken (the 58 Min_Area marks are gone), every loaded net has parasitics, and
LVS compares the top with no open and no short. Capacitance passes too, the
worst memory output being ``u_capture/u_sram_high`` ``A_DOUT[2]`` at 34.3 fF.
Size, placement, grid, equiv, corners, macros, power, ir, rtl, sdc and
exceptions pass as before.

.. list-table::
   :header-rows: 1

   * - check
     - top-c4-route-e (``top_nodrc``)
     - top-c4-route-f (``top_p4``)
   * - routing
     - 42 clock nets open, 58 Min_Area marks
     - pass
   * - lvs
     - the same 42 nets in two pieces
     - 12 of 13 items pass; ``tqm_lane`` is not shown clean inside
   * - antenna
     - 5 nets, ratios 215 to 221
     - 3 nets: ``ref_q[23]`` 264, ``steer_net_31`` 237,
       ``clknet_3_2__leaf_u_edge1/ref_clk`` 430 (limit 200)
   * - capacitance
     - ``A_DOUT[58]`` 76.2 fF against 64
     - pass
   * - slew
     - 4.46 ns at ``scan_out_gate_6/B``
     - 72 pins at slow, worst ``scan_out_gate_6/B`` 1.71 ns on
       ``test_mode``; ``steer_1042/A`` 1.40 ns at typical
   * - setup, func, slow
     - -1.21 ns at ``u_lane2/cfg_wdata[15]``
     - -1.087 ns at ``u_lane2/cfg_addr[5]`` (71 endpoints, 17.3 ns)
   * - recovery, func, slow
     - -0.64 ns at ``u_edge3``
     - -0.705 ns at ``u_edge3/ref_q[6]`` (61 endpoints)
   * - hold, func
     - -0.47 ns at ``scan_in[5]``
     - -0.378 ns at slow (``u_edge2/ref_q[1]`` to ``ref_sof`` SCD, 76
       endpoints), -0.092 ns at fast (``u_lane0/rsp_data[7]`` to lane 0's
       results buffer)
   * - clocks
     - port skew 0.96 ns, clock slew 363 ps
     - port skew 1.18 ns (``u_edge2/ref_i[12]`` at 4.93 ns, mean 6.11 ns),
       clock slew 426 ps at typical on ``u_edge2/obs_beam[1]``
   * - shift mode
     - recovery -5.9 ns, hold -5.8 ns
     - recovery -5.17 ns from ``rst_n``, hold -5.61 ns at
       ``u_cross/cmd_addr``, output hold -3.59 ns at ``scan_out[7]``

The electrical, slack and clock misses come from the stages before routing:

* The slew misses sit on sg13g2_buf_1 cells that repair at global route put
  on long wires (``wire17405`` drives 1.4 mm to ``scan_out_gate_6``, 0.24 pF)
  and on ``steer_1035`` (sg13g2_buf_16), which drives 3.7 mm to
  ``steer_1042``. The global-route estimate had the first within the limit
  and the second at 0.95 ns. ``test_mode`` no longer hangs on one
  port buffer (4.46 ns before), but its long branch still misses.
* The worst hold path runs from the gated ``ref`` branch of ``u_edge2``,
  clocked at 4.56 ns, to ``ref_sof`` on the register branch at 7.12 ns, through
  three hold delay cells. The port skew check names the same branch, 1.18 ns
  early against the mean of the port registers.
* The setup path to ``u_lane2`` runs through 14 steering stops of sg13g2_buf_4
  (0.38 to 0.51 ns each on 90 to 180 fF), after ``u_cfg/cfg_addr[5]`` has
  driven 298 fF itself (1.08 ns) into an sg13g2_buf_1.

The remaining structure, crossings and constrained items (``apb_paddr[1:0]``,
the partitions' ``scan_out[15]``, the capture-mode crossings, 64
unconstrained ``scan_out`` ports) belong to the constraints and the sign-off
configuration.

The whole run with the DRC deck was not started, because antenna and LVS
still fail beside the timing and constraint items.

Weakness found: the partition's views and GDS in ``build/p4/tqm_lane`` are
those of the partition after its first slow ECO round, whose database has
424 open clock nets by the same trace (the partition before the round has
none). The top therefore carries a partition layout with open clock nets,
which its own LVS cannot see, and timing views extracted from it.

With the constraints of commit b34286b
--------------------------------------

The same database with the top's constraints as merged from the constraint
pass (chain 7 on ``pclk``, reset pins against the bare clock, capture mode
one domain per pattern, the unread ``apb_paddr[1:0]`` allowed),
``signoff run signoff/tqm_top.toml -j 3 -D pnr=build/p4 --only
layout,logic,timing,lvs --out build/signoff/top_p4_main``::

    SIGNOFF FAIL tqm_top (not signed off): 15 passed; failed: antenna, lvs,
      slack, clocks, electrical, constrained

Structure and crossings (11 of 11) now pass, and the shift-mode recovery and
hold misses of 5.17 and 5.61 ns are gone. Slack keeps the function-mode
misses above (setup -1.087 ns, recovery -0.705 ns, hold -0.378 ns at slow and
-0.092 ns at fast, the same hold paths in shift and capture). Constrained
fails only on the 64 partition scan outputs in shift and capture, because
these partition views were written with ``test_mode`` held low.

Flat timing
-----------

``python3 scripts/flat_timing.py --lane build/lane_pre/final.odb --top
build/p4/tqm_top/final.odb --views build/p4/tqm_lane/views_final --modes func
--corners slow,fast --threads 2 --out build/flat_timing_p4``, where
``build/lane_pre/final.odb`` is a copy of the routed partition of run
lane-c4-route-d before its ECO round (no open clock net). Both levels were
extracted and stitched, 740 of 740 partition pins joined::

    session  mode     corner      WNS        TNS     hold  hold TNS into setup  out setup  into hold  out hold
    flat     func     fast      3.312      0.000   -0.306    -6.369      4.829      5.412     -0.306     0.130
    flat     func     slow     -0.823   -281.277   -1.163   -40.766     -0.617      0.429     -1.163     0.290
    views    func     slow     -0.546     -6.811   -0.351    -6.831     -0.546      0.833     -0.273    -0.103
    mean clock arrival at the registers, slow: top 6.247, u_lane0 6.734, u_lane1 6.648, u_lane2 8.233, u_lane3 6.192 ns

The worst hold paths run from the ``ref`` registers of ``u_edge2``, on the
early gated branch, into ``u_lane2/u_refbuf``, which is clocked 2 ns after the
top's registers (-1.03 to -1.16 ns). The views do not show it (-0.273 ns into
the partitions). Note that the top was placed against the views of the
partition after its ECO round, while this run reads the partition before it:
outline, pins and RTL are the same, the layouts are not. Shift and capture
modes were not run.

Stage times
-----------

=======================  ========================  ========================
stage                    top-c4-route-e            top-c4-route-f
=======================  ========================  ========================
global route             201 s with repair         186 s with repair
                         and antennas              and antennas
detailed route           3,520 s, 6 threads        about 4,170 s, 4 threads
antenna rounds           866 s, 6 threads, own     about 4,480 s, 4 threads,
                         stage                     two rounds in the session
routing stage in all     4,386 s                   8,770 s
fill, GDS                70 s, 15 s                82 s, 17 s
=======================  ========================  ========================
