Routed top on the views of lane-c4-route-g
==========================================

Run top-c4-route-i builds the top again on the partition of run
lane-c4-route-g, whose pins moved with the folded netlist, and repairs it
with the rule-based repair stage of commit c5230b1. It ran in ``build/p8``
with ``make -o lane-final-views top-route BUILD=build/p8`` (commit 7b38fee),
then ``make -o lane-final-views -o top-route top-fill`` (commit c64ee0b) and
``make -o lane-final-views -o top-route -o top-eco top-gds top-final-chains
top-trunks top-final-image``.

Partition views
---------------

The top was placed and routed on views written from the partition's routed
database before its ECO rounds (``views_routed`` in build/p8/tqm_lane), and
repaired on the views of lane-c4-route-g after its rounds. Its GDS holds the
partition of lane-c4-route-g3, and sign-off and flat timing read that run's
views (``views_g3``). The abstracts of all of them are identical, since the
ECO rounds move no pin, so the top's floorplan and routes hold for each.
Only the partition's timing differs between them.

Build and repair
----------------

=========================  =========  =============================================
stage                      time (s)   result
=========================  =========  =============================================
floorplan to tree          395        after the tree -0.33 ns, hold +0.05 ns
global route               553        0 overflow
detailed route             8,959      0 violations after 11 passes, 3 antenna rounds
slow round                 1,334      -0.152 ns and hold -0.129 ns before, setup
                                      +0.135 ns after sizing
skew round                 1,458      port skew 0.581 to 0.421 ns (flow's figure)
fast round                 580        hold -0.034 to +0.053 ns at fast
last slow round            737        setup +0.065 ns, hold +0.052 ns, 5 slew pins
fill, GDS                  112
=========================  =========  =============================================

The slow round's rules found two clock pins to move (u_edge2 ref_valid and
u_edge3 obs_sof, both onto clknet_leaf_17_clk_regs), the clock port to
buffer and one antenna net to split (net16679 ahead of hold15884). The skew
round took delaybuf_115_clk out of the chain ahead of u_edge3's
observed-data gate (0.151 ns earlier) and delayed the ACLR gate's branch (789
registers) by 0.126 ns, which raised the mean register arrival by 0.15 ns. The last slow round ran with
the slew limit of 0.784 ns of commit c5230b1, and the rounds before it with
0.8 ns, since that commit landed while the run was going.

Sign-off without the deck
-------------------------

``signoff run signoff/tqm_top.toml -j 4 -D pnr=build/p8 -D
lane_views=views_g3 --only layout,logic,timing,lvs --out
build/signoff/top_p8``:

::

    PASS size, placement, structure, antenna, grid, equiv, crossings,
      parasitics, corners, macros, routing, power, exceptions, constrained,
      sdc, rtl
    FAIL ir: drop/VSS 2.0659 % (at most 1.5)
    FAIL slack: only its pending row for hold, with nothing under it
    FAIL clocks: only its pending row for port skew, with nothing under it
    OPEN electrical: slew, 5 pins over at slow_1p08V_125C
    OPEN lvs: inside/tqm_lane
    figures: setup_slack_ns=0.092639 hold_slack_ns=0.039635
      port_skew 0.451 ns, clock slew 76 ps, 29,289 cells, 469,062 um2

============================  ===================  ===================
item                          top-c4-route-h-eco   top-c4-route-i
============================  ===================  ===================
setup, slow                   +0.084 ns            +0.093 ns
hold, slow / fast             -0.019 / +0.043 ns   +0.054 / +0.040 ns
port skew of clk              0.538 ns             0.451 ns
clock slew, typical           131 ps               76 ps
slew pins over 0.8 ns         4 (0.833 ns)         5 (0.939 ns)
IR drop, VSS                  passes               2.07%
============================  ===================  ===================

Setup, hold at every corner and port skew are met, and their pending rows
fail only because nothing is left under them.

Slew at the clock port
  Five pins break the slew limit at the slow corner, all on the net of the
  port ``clk``::

      ANTENNA_1/A                   0.800000    0.939314   -0.139314
      ANTENNA_2/A                   0.800000    0.857192   -0.057192
      ANTENNA_0/A                   0.800000    0.857173   -0.057173
      clock_port_buffer_117641/A    0.800000    0.855775   -0.055775
      clk                           0.800000    0.855494   -0.055494

  The port buffer stands 20 um from the port, but the antenna diodes that
  the routing rounds had put on the port's net stayed on it when the buffer
  took the net's loads. ANTENNA_1 stands 880 um north of the port, beside
  clkbuf_1_1_2_clk, so the port net still runs that far. Each slow round
  then found the port net over the limit again and put one more
  sg13g2_buf_16 ahead of the last, three in all. The edit must move the
  port net's diodes onto the buffer's output and fire once. It was found
  after the run and has not been changed.

IR drop at VSS
  The static drop at VSS is 2.07% (24.8 mV) at clkbuf_1_1_2_clk (2192.9,
  896.2), in the channel between u_lane0 and u_lane1, against at most 1.5%.
  VDD passes. top-c4-route-h-eco passed both. The cause was not traced.

The top's DRC deck was last run on the top of run top-c4-route-h-eco
(``--only drc -j 7``, build/signoff/top_p7_drc). It ended in an error after
12,048 s: the kernel's out-of-memory killer stopped two of its seven parts
at 10 and 14 GB, while partition runs shared the machine. The deck reads the
top flat, with the four partitions in it.

``make top-final-chains`` traces 2,655 of 2,655 flops with no problem. ``make
top-trunks`` fails with 263 failures (212 trunk pieces off the trunk layers,
longest 1,371.8 um, and leaf nets of u_edge0's observed clock with no
non-default rule).

Flat timing
-----------

``python3 scripts/flat_timing.py --lane
/var/cache/tiber-tqm/size/fk/tqm_lane/final.odb --top
build/p8/tqm_top/final.odb --views build/p8/tqm_lane/views_g3 --out
build/flat_timing_p8 --threads 2``::

    flat_timing: PASS boundary setup 0.236 ns, boundary hold 0.033 ns;
      flat WNS 0.202 ns, hold 0.032 ns over 6 sessions

Mean register clock arrival at the slow corner is 7.105 ns in the top and
6.708 to 7.302 ns in the partitions.

Not run
-------

The DRC deck, the whole sign-off run, gate-level simulation and mutants
were not run on this top, and neither were the routed views of the top
(``make top-final-views``).
