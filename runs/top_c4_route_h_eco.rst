Repair after routing of run top-c4-route-h
==========================================

The top of run top-c4-route-h routes with no violation, but sign-off without
the deck (``build/signoff/top_p6``) failed it on setup, hold, slew, one
antenna net and one clock pin's slew, none of which the flow's estimate at
global route had shown. This pass traces each miss on the routed database,
adds a repair stage after routing (``make top-eco``), and runs it in
``build/p7``, a copy of ``build/p6`` (views of lane-c4-route-f after its
first ECO round, partition GDS after its second). Every stage ran with
``make -o lane-final-views -o top-route ... BUILD=build/p7``. The second
``-o`` is needed because a stage's stamp hashes its input paths, so the
copied stamps do not hold in the new folder, and without it make would build
the top again from synthesis. Figures are at the slow corner in function mode
with the grade derates.

Misses on the routed database
-----------------------------

The routed database was timed with sign-off's slow parasitics
(``build/signoff/top_p6/parasitics``), reading the parasitics before the
constraints. That gives sign-off's figures exactly (setup -0.798 ns, TNS
-18.02 ns, hold -0.205 ns). Read the other way round, as the stages do, the
port budgets are set on the estimated tree and the worst hold reads -0.15 ns
at another endpoint, because the port delays are counted from the register
whose latency is nearest the mean, and that choice moves with the clock's
wires.

Setup into ``u_lane2``
  The worst path runs from ``u_cfg/cfg_addr[1]`` to lane 2's
  ``cfg_addr[1]``::

    6  233.80  0.7507  0.9439   8.6930 ^ u_cfg/cfg_addr[1]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
    1   69.78  0.4455  0.7297   9.4226 ^ place14414/X (sg13g2_buf_1)
    1   72.88  0.4656  0.6059  10.0286 ^ place14413/X (sg13g2_buf_1)
    1   64.82  0.4156  0.5708  10.5994 ^ place14412/X (sg13g2_buf_1)
    4   33.61  0.2217  0.4073  11.0066 ^ place14411/X (sg13g2_buf_1)
    ...
    1  157.81  0.2650  0.4881  13.8221 ^ steer_380/X (sg13g2_buf_4)
    3   96.69  0.1709  0.4453  14.2674 ^ steer_381/X (sg13g2_buf_4)
                                       -0.7976   slack (VIOLATED)

  Four sg13g2_buf_1 from placement repair take 2.3 ns, and six steering
  stops (sg13g2_buf_4) take 2.7 ns on 97 to 162 fF each. The reset to lanes 2
  and 3 (-0.60 and -0.51 ns, sg13g2_buf_2 repeaters on 84 to 111 fF) and the
  capture unit's ``capture_slot`` paths, which pass the steering stops twice
  and end on an sg13g2_buf_1 with a fanout of 8 (-0.46 ns), follow. The
  extracted wires on these nets are 20 to 50% longer than the placement
  estimate, the steered ones most:

  ===============================  ===========================  ==========
  net                              placement estimate (fF)      extracted
  ===============================  ===========================  ==========
  ``cfg_addr[1]`` (flop output)    149.3                        220.5
  ``net14408`` (``place14414``)    45.2                         67.6
  ``steer_net_377``                103.2                        158.5
  ``steer_net_380``                109.1                        154.2
  ``net15736`` (``input15742``)    138.5                        165.6
  ===============================  ===========================  ==========

  Global route's repair sized for its own estimate, which follows the same
  detours less closely, and read -0.16 ns. The weak buffers ahead of the
  steered legs leave no slack for the longer wires.

Hold at port inputs
  ``obs2_beam[2]`` into ``u_edge2/obs_beam[2]`` (-0.205 ns) has its input
  delay counted from ``u_aclr/prod_ri[15]`` (6.45 ns, the register nearest
  the mean arrival), while the edge register's clock arrives at 7.99 ns. The
  hold cell and port buffer give 1.14 ns against 1.34 ns needed. Global
  route's repair set the port budgets on its own estimate of the tree, and
  the flow's extraction after fill reads the constraints before the wires,
  so neither saw this reference.

Slew
  ``scan_in[1]``'s port buffer ``input15742`` (sg13g2_buf_1) drives 166 fF
  over 800 um to the scan input of ``u_results/g_lane[2]`` entry register
  ``entry_data[16]`` (1.073 ns). ``A_DIN[31]`` of the results memory is driven
  by an sg13g2_buf_2 on 160 fF (0.713 ns against the pin's 0.595 ns). The
  clock port drives the root buffer 1.2 mm away and the root delay cell beside
  the port, 263 fF, with the constraints' driving cell (sg13g2_buf_2): 0.84 ns
  at the port and 0.90 ns at ``clkbuf_0_clk/A``. The other pins are 1 to 8%
  over, mostly in the capture unit and on registers' outputs.

Antenna
  ``net16807`` joins two hold cells on the west edge (``hold16816/X`` at
  y = 2,315 um to ``hold16033/A`` at 2,440 um) and ran on to three diodes
  that an earlier round had placed 50 um beyond its load. The routing stage's
  rounds add diodes only, and the third left it at a Metal2 ratio of 298.

Clock slew
  ``u_edge2/ref_beam[1]`` is clocked straight from the level-6 branch net
  ``clknet_6_53_0_clk_regs``, which runs 1,000 um up the east channel to the
  leaf buffer of its two neighbours ``ref_beam[0]`` and ``ref_beam[2]``, and
  its pin sits 180 um past that buffer (172 ps at the typical corner against
  150 ps).

The repair stage
----------------

``make top-eco`` runs two rounds on the routed database, as ``lane-eco`` does
for the partition (``flow/tqm_top/eco.tcl``, settings in
``flow/tqm_top/eco_settings.tcl``): slew, load, setup and hold at the slow
corner into ``15_eco_slow.odb``, then hold at the fast corner into
``16_eco_fast.odb``, which ``top-fill`` reads. Each round extracts the top
with the partition's ``extract.tcl`` (the flow's rules at 1.11 of nominal RC
at the slow corner, 0.89 at the fast one), and reads the wires before the
constraints, so that the port budgets follow the extracted tree.

The first attempt repaired slew and load with ``repair_design``. It put 36
repeaters on the nets' straight trees, and two of them left wires across
``u_lane0`` that the router could not move (103 shorts against the partition
after 20 passes, on ``steer_net_57`` and a new net). That run was stopped. The
round now sizes instead:

* each driver over a slew or load limit is sized two steps up within its
  family (sg13g2_buf_1 to sg13g2_buf_4), ``repair_timing -setup`` sizes the
  setup paths with 50 ps to spare, and the extracted wires are read again
  after each pass, so that a resized net is timed on its own wire and not
  without one (EST-0027);
* a net still over a limit whose driver may not be sized (a register) or has
  no stronger size (sg13g2_o21ai_1) gets an sg13g2_buf_8 at the driver, so
  the net keeps its route;
* hold is repaired with 50 ps to spare, port inputs included.

Registers, memories, partitions and the clock network keep their cells. Three
changes outside that are set by name in ``eco_settings.tcl`` with their
reasons: ``u_edge2/ref_beam[1]``'s clock pin moves onto the leaf of its two
neighbours (``clknet_leaf_21_clk_regs``), a buffer (sg13g2_buf_16) beside the
clock port takes both of the port's loads, and ``net16807`` is split halfway
by an sg13g2_buf_2, with the six diodes that the antenna rounds had left on
it taken off. The split came in the fast round: in the slow round the net was
only routed again from its guides, and came back with the same ratio.

The slow round's own figures, with the extracted wires read again after the
sizing::

    before repair: setup -0.778 ns (TNS -19.19), hold -0.234 ns, 23 slew or load violations
    after the clock changes: setup -0.821 ns (TNS -19.41), hold -0.377 ns, 22 slew or load violations
    [INFO RSZ-0051] Resized 38 instances: 38 up, 0 up match, 0 down, 0 VT
    sizing round 1: setup 0.052 ns (TNS 0.00), hold -0.377 ns, 16 slew or load violations
    5 nets buffered after their drivers
    [INFO RSZ-0032] Inserted 139 hold buffers.
    after hold repair (new nets without wire): setup 0.052 ns (TNS 0.00), hold 0.053 ns, 6 slew or load violations

The six violations left are read on stale wires: the clock port's net still
carries the extracted wire to the root buffer, and the nets just split by a
buffer carry their whole wire on the driver's side. The clock changes made
hold 0.14 ns worse on the session's view, since the root buffer and the root
delay cell now see a sharp input slew while their output nets are timed
without wire. The round legalized 232 cells (largest move 78 um, the port's
buffer), routed 360 nets and the 385 trunks again, and needed all three
antenna rounds:

=====================  ===============================  =========  =========
route                  violations, pass by pass          elapsed    antenna
                                                                    nets left
=====================  ===============================  =========  =========
after the repair       3,057, 829, 779, 73, 0            13 min     12
antenna round 1        682, 42, 29, ..., 0               19 min     3
antenna round 2        117, 37, 35, 34, 34, 0            23 min     2
antenna round 3        134, ..., 4, 0                    14 min     1
=====================  ===============================  =========  =========

The net left was ``net16807`` at 297.98, as before the round.

The fast round read hold at -0.066 ns on its extraction, added 6 hold buffers
and the split of ``net16807``, and routed 14 nets and the 385 trunks again to
no violation (702, 24, 12, 0) with no antenna net left. Fill, GDS with
``build/p7/tqm_lane/final.gds``, the routed views and the picture followed.
``make top-final-chains`` traces 2,655 of 2,655 flops on 8 chains with no
problem. ``make top-trunks`` fails with 196 failures (186 before): the trunks
were all routed again, and 146 pieces run off Metal4, Metal5 and TopMetal1
for more than 2 um, the longest 42.7 um.

Sign-off without the deck
-------------------------

``signoff run signoff/tqm_top.toml -j 3 -D pnr=build/p7 -D
lane_views=views_eco --only layout,logic,timing,lvs --out
build/signoff/top_p7`` took 25 minutes::

    SIGNOFF FAIL tqm_top (not signed off): 16 passed; failed: antenna, slack,
      clocks; open: lvs, electrical

Antenna fails only on its pending row, which had nothing left under it, and
slack and clocks also failed on the rows for setup and clock slew; those
three rows were removed. The misses before and after:

.. list-table::
   :header-rows: 1

   * - sign-off item
     - top-c4-route-h (build/signoff/top_p6)
     - after the repair (build/signoff/top_p7)
   * - setup, slow, func
     - -0.798 ns, 69 endpoints, TNS -18.02 ns
     - +0.084 ns
   * - hold, slow, every mode
     - -0.205 ns, 100 endpoints, -6.06 ns
     - -0.019 ns, 2 endpoints (``u_capture`` ``wdata[19]`` and ``wdata[9]``
       scan inputs), -0.031 ns
   * - hold, fast and typical
     - -0.033 ns at fast
     - +0.043 ns and +0.129 ns
   * - slew, slow
     - 24 pins, worst 1.073 ns
     - 4 pins, worst 0.833 ns (``u_results/u_sram/place12604/A``, driven by
       ``_265_``), two at 0.801 ns in ``u_aclr``
   * - antenna
     - ``net16807``, 298 against 200
     - none
   * - clock slew, typical
     - 172 ps
     - 131 ps
   * - port skew of ``clk``, slow
     - 0.482 ns
     - 0.538 ns against 0.5 (fails)
   * - LVS inside ``tqm_lane``
     - open
     - open (needs the partition's own passing sign-off)

The four slew pins were not over the limit before, and the flow's own slow
extraction of the final database shows ``_265_`` at 0.83 ns as well, so a
second slow round would see it. The two hold misses are shift paths between
registers of the capture unit, which the slow round read at +0.053 ns with
its new nets still without wire. Port skew is new: the buffer beside the clock port lowered the mean register
arrival from 7.002 to 6.536 ns, and the spread of the port registers around it
grew by 0.056 ns, so that 54 of them, the latest ``u_edge3/obs_q[4]``, stand
more than 0.5 ns after the mean. The root delay cell of the register branch
and the root buffer now both see a sharp slew, and their delays did not fall
by the same amount. Which branch moved was not traced, and no balance delay
was tried.

Stage times
-----------

===========================================  ==============================
stage                                        time
===========================================  ==============================
extraction at slow, at fast                  37 s, 42 s
slow round, first try (stopped)              about 35 min
slow round                                   4,528 s: repair 7 min,
                                             detailed route 13 min, antenna
                                             rounds 19, 23 and 14 min
fast round                                   757 s
fill, GDS, three views                       69 s, 15 s, 88 s
sign-off without the deck                    25 min
===========================================  ==============================

Detailed route in the rounds ran on four threads (``ROUTE_THREADS=4``), with
a partition run of eight threads on the same machine.

Open
----

* Hold at the slow corner misses by 0.019 ns on two scan inputs of the
  capture unit, and 4 pins are over the slew limit by up to 0.033 ns. A
  second slow round on ``16_eco_fast.odb`` would see both on its extraction,
  but the stage has no such round yet, and each round costs 15 to 75 minutes
  of routing, most of it in antenna rounds.
* The port skew of ``clk`` fails (0.538 ns against 0.5) since the buffer
  beside the clock port.
* The slow round ran on the script before the antenna split was added, and
  the fast round on commit 11dad01, so the slow stage's stamp in ``build/p7``
  no longer matches the script: ``make top-eco`` there would run the slow
  round again. The later stages were run with ``-o top-eco``.
* The trunk check fails with 196 failures, and LVS inside the partition
  needs the partition's own passing sign-off.
* The round's hold figure is read with its new nets timed without wire, and
  the clock changes are timed on the stale extracted wire of the clock port's
  net, so the round's own view of hold and of the two root branches is only
  approximate until the next extraction.

Flat timing
-----------

``python3 scripts/flat_timing.py --lane LANE_BUILD/tqm_lane/final.odb --top
build/p7/tqm_top/final.odb --views build/p7/tqm_lane/views_eco --out
build/flat_timing_p7 --threads 1`` (log ``build/flat_timing_p7.log``,
``LANE_BUILD`` as in top-c4-route-h) took 46 minutes, beside the sign-off run::

    flat_timing: PASS boundary setup 0.203 ns, boundary hold 0.014 ns;
      flat WNS -0.223 ns, hold -0.047 ns over 6 sessions

=======================  ===================  ===================
figure, slow, func       top-c4-route-h       after the repair
=======================  ===================  ===================
boundary setup           -0.712 ns            +0.203 ns
boundary hold            -0.219 ns            +0.014 ns
flat setup WNS           -0.712 ns            -0.223 ns
flat hold                -0.219 ns            -0.047 ns
=======================  ===================  ===================

The worst flat setup path lies inside ``u_lane0`` (``u_accum`` ``ref_e_q``,
the partition's own miss), and the worst flat hold path is the port
``ref0_i[12]`` into ``u_edge0/ref_i[12]``, whose port delay the flat session
counts from ``u_aclr/energy_in[19]``. Mean register clock arrival at the slow
corner is 6.732 ns in the top and 6.782 to 7.000 ns in the partitions.

Whole run, stopped
------------------

``signoff run signoff/tqm_top.toml -j 3 -D pnr=build/p7 -D
lane_views=views_eco --out build/signoff/top_p7_whole`` started at 18:42 UTC,
after the pending rows had been brought up to date, and was stopped at 20:12
UTC, when three of the DRC deck's seven parts had run for 54 to 65 minutes and
four more, with rtl, gatesim and mutants, were still to come, so it could not
end by the session's close. Before that it passed design, size, structure,
equiv, placement, antenna, crossings, grid, routing, parasitics, power,
corners, bench, coverage, ir, exceptions, constrained, macros and sdc, and
found electrical, slack, lvs and clocks open on the same items as
``top_p7`` (slew 4 pins, hold -0.019 ns, LVS inside the partition, port skew
0.538 ns). DRC, rtl, gate-level simulation and mutants were not judged on
this top.
