Repair after routing by rule, with port skew (run top-c4-route-h-eco2)
======================================================================

The repair stage after routing (``make top-eco``) of run top-c4-route-h-eco
left sign-off of the top with hold at the slow corner 0.019 ns short on two
scan inputs of the capture unit, four pins over the slew limit, and the port
skew of ``clk`` at 0.538 ns against 0.5 (``build/signoff/top_p7``). Its three
clock and antenna edits were also set by the names of cells and nets of that
one run, which the next top run (build/p8, run top-c4-route-i) does not have.
This pass finds the edits from the database and its timing, traces the port
skew, adds a round for it and a last round at the slow corner, and runs the
new rounds in ``build/p9``, a copy of ``build/p7``. Figures are at the slow
corner in function mode with the grade derates.

Port skew
---------

The port registers must stand within 0.5 ns of the mean clock arrival of all
2,560 registers of ``clk``. The clock port feeds two root branches: the root
delay cells (two sg13g2_dlygate4sd3_1) ahead of the free register tree, and
the root buffer ``clkbuf_0_clk``, which feeds the eleven clock gates and the
partitions and memories. The table gives sign-off's arrivals before the repair
(``top_p6``) and after it (``top_p7``), timed again with sign-off's own
parasitics:

==================================================  ===========  ===========
figure (ns)                                         top_p6       top_p7
==================================================  ===========  ===========
input slew at the root delay cell, root buffer      0.84, 0.90   0.10, 0.35
delay of the first root delay cell                  0.864        0.615
delay of the root buffer                            0.346        0.235
mean, free tree (1,401 registers)                   7.041        6.520
mean, gated branches (1,159 registers)              6.954        6.555
mean of all registers                               7.002        6.536
latest port register behind a gate (u_edge3 obs)    7.464        7.074
latest port register on the free tree (u_edge2)     7.483        7.061
earliest port register (u_edge1 ref_i[0])           6.732        6.311
port skew                                           0.482        0.538
==================================================  ===========  ===========

The buffer beside the port sharpened the slew into both root loads, and the
delay cell lost more delay than the root buffer, so the free tree came 0.12
ns earlier against the gated branches and pulled the mean down with it.
The late port registers sit in both root branches, however: the observed
registers behind the ``u_obs_gate`` of ``u_edge0``, ``u_edge2`` and
``u_edge3`` (24 each, 6.96 to 7.07 ns) and the three ``ref_beam`` registers of
``u_edge2`` on the free tree's leaf ``clknet_leaf_21_clk_regs`` (7.05 to
7.06 ns). A delay between the two root branches therefore cannot bring the
skew under 0.5 ns (the best, 0.534 ns, at 0.02 ns more delay on the free
tree), and restoring the earlier relative delay would give 0.58 ns, since the
``ref_beam`` leaf moves with the free tree.

Each late gate is fed through a chain of balance buffers (two or three
sg13g2_buf_4 of 0.13 to 0.14 ns each) that the clock stage put ahead of it.
Taking one out of each chain and delaying the clock of the ACLR engine's gate
(789 registers, three of them port registers, at least 1.75 ns of setup slack
to other registers) by three sg13g2_buf_4 brings the port registers within
0.45 ns of the mean on the flow's extraction.

The stage
---------

``make top-eco`` now runs four rounds, each on the extracted wires of the
round before (``flow/tqm_top/eco.tcl``, settings in
``flow/tqm_top/eco_settings.tcl``):

=========================  ==========  =====================================
round                      corner      repairs
=========================  ==========  =====================================
``15_eco_slow.odb``        slow        edits by rule, slew, load, setup, hold
``16_eco_skew.odb``        slow        the same, and port skew
``17_eco_fast.odb``        fast        hold
``18_eco_last.odb``        slow        slew, load, setup and hold on the
                                       wires that the fast round left
=========================  ==========  =====================================

Every round looks for its edits by rule and says what it found (``rules: N
antenna nets to split, N clock pins to move, N clock ports to buffer``). A rule
that finds nothing changes nothing, and a net or pin that a report names but
the database lacks stops the round:

* a register clock pin over 0.21 ns of clock slew moves onto the nearest leaf
  of its own domain (the same gate or port above it, through buffers and delay
  cells) that has fewer than 8 loads. The pins read 1.45 times their typical
  slew at the slow corner, so 0.21 ns stands for the typical limit of 150 ps;
* a clock port whose net has a pin over the slew limit gets an sg13g2_buf_16
  beside the port for all the net's loads;
* a net that ``check_antennas`` finds over the rule on the round's input is
  split by an sg13g2_buf_2 halfway between its driver and the gate that breaks
  the rule;
* in the skew round, a gated branch whose latest port register stands more
  than 0.45 ns after the mean loses buffers from the chain ahead of its gate,
  an early one gets sg13g2_buf_4 there, and late registers on the free tree
  raise the mean by up to four sg13g2_buf_4 (0.5 ns at most) ahead of the
  largest gate whose registers keep the setup margin to other registers.

On ``14_routed.odb`` of run top-c4-route-h the first three rules find exactly
the edits that were named before: ``u_edge2/ref_beam[1]`` (0.251 ns) onto
``clknet_leaf_21_clk_regs`` 200 um away, the port's two loads
``clock_route_balance_116904/A`` and ``clkbuf_0_clk/A`` (0.83 and 0.91 ns),
and ``net16807`` ahead of ``hold16033/A``. Partitions, memories and clock cells
keep their cells in sizing as before.

The first slow round stopped with a segmentation fault in ``repair_antennas``
27 minutes in, after the split had deleted the three diodes on ``net16807``.
The split now leaves the diodes in place, and every round first numbers the
``ANTENNA_*`` diodes from 0 again where their numbers have gaps, since the
diodes that ``repair_antennas`` adds are named from a count. The skew round
did so for the 354 diodes of ``build/p7``'s repaired top (gaps from the six
that run top-c4-route-h-eco had deleted), and its antenna round then ran
without a fault. That the gaps caused the fault was not shown.

Run on build/p9
---------------

The first slow round was not run again after the crash, because it takes
about 80 minutes with its antenna rounds and the sign-off would not have ended
in the session. The skew, fast and last rounds ran instead on
``16_eco_fast.odb`` of run top-c4-route-h-eco, whose slow and fast rounds had
made the same three edits, with the stage of commit c64ee0b (the rounds'
command lines as ``make top-eco`` writes them), then ``make -o
lane-final-views -o top-route -o top-eco top-fill top-gds top-final-chains
BUILD=build/p9 ROUTE_THREADS=4``.

The skew round::

    before repair: port skew of clk 0.561 ns, 346 port registers from 6.343 (u_edge0/obs_beam\[2\]$_DFF_PN0_/CLK) to 7.137 ns (u_edge3/obs_q\[4\]$_DFF_PN0_/CLK), mean 6.575 ns
    before repair: setup 0.102 ns (TNS 0.00), hold -0.044 ns, 2 slew or load violations
    u_edge0/u_obs_gate/clock_route_balance_1616919 taken out of the chain ahead of u_edge0/u_obs_gate/u_cell, 0.135 ns earlier
    u_edge2/u_obs_gate/clock_route_balance_3116934 taken out of the chain ahead of u_edge2/u_obs_gate/u_cell, 0.144 ns earlier
    u_edge3/u_obs_gate/clock_route_balance_3816941 taken out of the chain ahead of u_edge3/u_obs_gate/u_cell, 0.130 ns earlier
    u_aclr/u_gate/u_cell (789 registers) delayed by 0.122 ns to raise the mean
    u_aclr/u_gate/u_cell (789 registers) delayed by 0.126 ns to raise the mean
    u_aclr/u_gate/u_cell (789 registers) delayed by 0.126 ns to raise the mean
    after the skew repair: port skew of clk 0.439 ns, 346 port registers from 6.343 (u_edge0/obs_beam\[2\]$_DFF_PN0_/CLK) to 7.125 ns (u_edge2/ref_beam\[1\]$_DFF_PN0_/CLK), mean 6.686 ns
    sizing round 2: setup 0.059 ns (TNS 0.00), hold -0.351 ns, 0 slew or load violations
    [INFO RSZ-0032] Inserted 73 hold buffers.
    after hold repair (new nets without wire): setup 0.059 ns (TNS 0.00), hold 0.050 ns, 0 slew or load violations

The earlier observed registers cost setup on the ``obs*`` port inputs (-0.361
ns before sizing), which 27 resized cells recovered, and the later ACLR
registers cost hold on the scan inputs into them, which 73 hold buffers
repaired. The round routed 204 nets and the 382 trunks again to no violation
(1,574, 450, 424, 18, 15, 15, 0) and needed one antenna round for two nets
(16, 4, 3, 0). The fast round read +0.054 ns hold at the fast corner and
repaired nothing. The last round read hold at -0.119 ns on its own
extraction (``u_aclr/hold[25]`` scan input), one slew pin, and setup +0.106
ns; it added 10 hold buffers and one slew buffer.

``make top-final-chains`` traces 2,655 of 2,655 flops on 8 chains with no
problem.

Sign-off without the deck
-------------------------

``signoff run signoff/tqm_top.toml -j 3 -D pnr=build/p9 -D
lane_views=views_eco --only layout,logic,timing,lvs --out
build/signoff/top_p9`` took 24 minutes::

    SIGNOFF FAIL tqm_top (not signed off): 17 passed; failed: slack, clocks; open: lvs, electrical
    port_skew/func/slow_1p08V_125C/clk: 0.40541 ns (at most 0.5), u_edge2/ref_beam[1]$_DFF_PN0_/CLK at 7.062, mean 6.656; 0 of 342 port registers over
    slew/func/slow_1p08V_125C: 2 pins over; worst u_aclr/_09105_/B 0.8014 ns (at most 0.8), u_aclr/place13677/A 0.8013 ns (at most 0.8)

Slack and clocks fail only on their pending rows for hold and port skew,
which have nothing left under them. LVS stays open inside the partition.

.. list-table::
   :header-rows: 1

   * - sign-off item
     - top-c4-route-h-eco (build/signoff/top_p7)
     - this pass (build/signoff/top_p9)
   * - setup, slow, func
     - +0.084 ns
     - +0.087 ns
   * - hold, slow, every mode
     - -0.019 ns, 2 endpoints
     - +0.042 ns (``u_capture/capturing`` into an ACLR scan input)
   * - hold, fast and typical
     - +0.043 and +0.129 ns
     - +0.041 and +0.129 ns
   * - slew, slow
     - 4 pins, worst 0.833 ns
     - 2 pins, worst 0.8014 ns (``u_aclr/_09105_/B``)
   * - port skew of ``clk``, slow, func
     - 0.538 ns, 54 of 342 registers over
     - 0.405 ns, none over
   * - port skew of ``clk``, typical and fast
     - 0.381 and 0.298 ns
     - 0.309 and 0.250 ns
   * - clock slew, typical
     - 131 ps
     - 131 ps
   * - mean clock arrival of ``clk``, slow
     - 6.536 ns
     - 6.656 ns
   * - cells, area of standard cells
     - 29,422, 473,636 um2
     - 29,508, 474,988 um2

The flow's extraction read the port skew 0.03 ns higher than sign-off (0.439
against 0.405 ns after the skew round). The two slew pins are 1.4 ps over:
the last round's extraction read no pin over the limit, and sign-off's
parasitics are slightly larger (1.12 against 1.11 of nominal at the slow
corner).

Stage times
-----------

Detailed route ran on four threads beside a partition sign-off and a top
route.

=======================================  ====================================
stage                                    time
=======================================  ====================================
extraction, each round                   32 to 48 s
slow round, first try (stopped by the    1,618 s: repair 6 min, detailed
crash)                                   route 19 min
skew round                               2,680 s: repair 3 min, detailed
                                         route 23 min, one antenna round
                                         8 min
fast round                               44 s (nothing to repair)
last round                               2,898 s: repair 2 min, detailed
                                         route 40 min
fill, GDS, chain check                   103 s, 19 s, 3 s
sign-off without the deck                24 minutes
=======================================  ====================================

Open
----

* The stage has not run whole from ``14_routed.odb``: the first slow round
  with the split that keeps its diodes, and the diode numbering ahead of a
  slow round's antenna rounds, are untried on that database.
* Two pins are 1.4 ps over the slew limit at the slow corner. The repair
  sizes to the limit on the flow's extraction and keeps no margin for
  sign-off's.
* The mean is raised by 0.37 ns of clock delay on the ACLR engine's 789
  registers, against which the skew and last rounds added 73 and 10 hold
  buffers. The
  ``ref_beam`` leaf of ``u_edge2`` is now the latest port register (0.41 ns
  after the mean), and no rule can pull a leaf of the free tree in.
* Each round routes all clock trunks again, and ``make top-trunks`` was not
  run. The DRC deck, flat timing, the routed views and the picture were not
  run on this top.
* The port registers are found from timing paths to and from the ports other
  than clocks, resets and test controls: 346 registers, against sign-off's 342.
* The clock pin limit of 0.21 ns rests on the slow-to-typical slew ratio of
  run top-c4-route-h, and the port buffer stands 20 um north of the port, which
  suits a port on the south edge only.
