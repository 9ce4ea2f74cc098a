Clock trunks off their layers
=============================

Every clock net above the leaf level of the partition's tree is a trunk. The
clock tree stage puts each trunk on the rule ``CLOCK_2W2S``, of twice the
minimum width and spacing, and global routing keeps clock nets on Metal4 and
Metal5. ``make lane-trunks`` (``scripts/check_trunks.tcl``) holds the routed
partition to that, allowing pieces of at most 2 um on other layers where a
trunk drops to its pins.

On the routed partition of run lane-c4-route-c every one of the 780 trunks has
its rule, but the check fails::

    555 trunk pieces off Metal4/Metal5 over 2.0 um
    trunk wire on Metal5       78907.7 um
    trunk wire on Metal4       56480.8 um
    trunk wire on Metal2        1076.3 um
    trunk wire on Metal3        2397.6 um
    longest piece off the trunk layers: 36.00 um

The pieces lie on 323 of the 780 trunks, 389 on Metal3 and 166 on Metal2,
2,500 um together.

Where the pieces come from
--------------------------

Global routing puts no trunk guide on Metal2 or Metal3 beyond a pin's own
gcell (7.2 um). Each pin gets a stack of one-gcell guides from Metal1 up to
Metal4, and the trunk runs on Metal4 and Metal5 between them. The pieces are
laid by the detailed router, in three ways:

.. list-table::
   :header-rows: 1

   * - where the piece lies
     - pieces
     - length (um)
     - what happens
   * - across the stacks of two pins of the same trunk in neighbouring gcells
     - 239
     - 939
     - the router merges touching guides, so two pin stacks become one
       guide on Metal2 and Metal3, and it joins the pins there
   * - inside one pin's own stack
     - 233
     - 893
     - the router runs on Metal3 or Metal2 up to 7.2 um before it goes up
   * - outside every guide of the trunk on that layer
     - 83
     - 668
     - the router leaves its guides, and the longest pieces (up to 36 um)
       are among these

The pieces start at the pins of sg13g2_buf_8 and sg13g2_buf_16 (A and X
alike, 16% to 19% of those pins) and of the clock gates (56% of the
sg13g2_slgcp_1 GCLK pins). The TopMetal1 straps, whose via stacks to the
Metal1 rails block Metal2 to Metal5 in a column 2.2 um wide every 75.6 um,
play a small part: 23% of the trunk pins within 3 um of a strap column have a
piece, against 16% elsewhere, and 148 of the 555 pieces start at such a pin.
The partition has no Metal4 or Metal5 straps outside the memories.

The longest piece shows the third kind. The driver
``clkbuf_3_4_0_u_seq/g_context[3].state_clk`` has its guides going up in its
own gcell and north on Metal4, but the router runs 36 um east on Metal3 to
the Metal4 wire of another branch of the same trunk.

Measure at global route
-----------------------

``scripts/check_trunk_guides.tcl`` reads a globally routed database and
reports, for each trunk, the span of its guides off Metal4 and Metal5 beyond
the pin's own gcell, and the pairs of pin stacks that lie in neighbouring
gcells. It fails on a trunk with more than 2 um of such guide, on a trunk
without guides and on a database that has not been globally routed. Run it
like the flow's stages::

    LEVEL=tqm_lane BUILD=build/pnr/tqm_lane INPUT=build/pnr/tqm_lane/11_groute.odb \
      OUTPUT=build/pnr/tqm_lane/reports/trunk_guides.rpt \
      openroad -exit -no_init -threads 2 scripts/check_trunk_guides.tcl

On a copy of the database, ``tests/cases/flow/trunk_guide.tcl`` adds a Metal3
guide of 21.6 um to one trunk, and the check fails on it (``FAIL
clknet_4_0_0_clk_regs: 21.60 um of guide off the trunk layers``).

.. list-table::
   :header-rows: 1

   * - database
     - trunks
     - guide off Metal4/Metal5
     - pin stacks in neighbouring gcells
     - result
   * - lane-c4-route-c, ``11_groute.odb``
     - 781
     - 0 um
     - 160 pairs on 145 trunks
     - PASS
   * - lane-c4-route-d, ``11_groute.odb``
     - 995
     - 14.4 um on TopMetal1 (``clknet_1_1_1_cclk[0]``)
     - 215 pairs on 201 trunks
     - FAIL

The guide span does not track the routed pieces: it is zero on the run that
has 555 of them. The guide check therefore only tells whether global routing
itself leaves the trunk layers. The pairs of neighbouring pin stacks track
part of them. Of the 145 trunks with such a pair in run lane-c4-route-c, 128
have routed pieces (1.8 a trunk), against 195 of the other 636 (0.5 a trunk),
and they hold the 239 pieces of the first kind. The other two kinds cannot be
seen before detailed routing.

The TopMetal1 guide of run lane-c4-route-d comes from antenna repair. Global
routing of that database again, stopped before ``repair_antennas``, leaves
``clknet_1_1_1_cclk[0]`` with 24 guides, none on TopMetal1. The repair then
inserts 86 jumpers on 73 nets, and one of them lifts this trunk from Metal5
to TopMetal1 for 14.4 um. Routed, it would fail ``make lane-trunks``.

Trunk rule on the lower layers
------------------------------

A trunk's wire on Metal2 and Metal3 takes the rule's width there, while a via
stack straight up from a pin takes the vias' own enclosures. A wider rule on
those two layers should therefore make a run along them dearer to the router
without hindering the stacks. To judge that without a whole detailed route,
the trunk wires of the routed database of run lane-c4-route-c were removed,
every other wire was kept, and the trunks were routed again, every third one
on each of three rules:

====  ========================================================================
arm   rule
====  ========================================================================
A     ``CLOCK_2W2S`` as built: twice the width and spacing on every layer
B     twice the width and spacing on Metal4 and above, minimum below
C     as A, but Metal2 and Metal3 three times as wide (0.6 um)
====  ========================================================================

The reroute took 49 minutes at two threads and ended with 0 violations.

.. list-table::
   :header-rows: 1

   * - arm
     - trunks, pins
     - pieces over 2 um, first route
     - pieces over 2 um, rerouted
     - length (um)
     - longest (um)
   * - A
     - 260, 935
     - 181
     - 196
     - 968
     - 63.36
   * - B
     - 260, 919
     - 186
     - 217
     - 924
     - 22.56
   * - C
     - 260, 886
     - 188
     - 164
     - 696
     - 15.36

Against the same trunks in the first route, the reroute gave arm A 8% more
pieces, arm B 17% more and arm C 13% fewer. Arm C has 16% fewer pieces and
28% less length than arm A in the same reroute, and its longest piece is
15.4 um. The difference of 32 pieces is less than twice the spread that
counting alone gives (about 19), so it is a trend, not a cure. A minimum
width below Metal4 made things worse. The clock tree stage now builds the rule as in arm C
(``flow/scripts/clock_tree.tcl``). It still keeps twice the width and spacing
on Metal4 and Metal5, which ``scripts/check_trunks.tcl`` holds it to.

Global routing of the clock tree stage of run lane-c4-route-d with the new
rule (the rule's Metal2 and Metal3 widths changed in a copy of
``10_cts.odb``) gives the same result as before, because global routing keeps
the trunks off those layers:

.. list-table::
   :header-rows: 1

   * - figure
     - rule as built (run lane-c4-route-d)
     - new rule
   * - overflow, wirelength
     - 0, 5,355,979 um
     - 0, 5,355,979 um
   * - WNS, TNS, hold
     - -1.37 ns, -350 ns, -0.17 ns
     - -1.36 ns, -350 ns, -0.17 ns
   * - trunk guide off Metal4/Metal5
     - 14.4 um on TopMetal1
     - 14.4 um on TopMetal1
   * - pin stacks in neighbouring gcells
     - 215 pairs on 201 trunks
     - 215 pairs on 201 trunks

The rule's effect therefore shows only after detailed routing, and no
partition has been routed whole on it. The next partition run will show it.

What was run
------------

Every OpenROAD session ran at two threads, set by ``set_thread_count 2`` in
the experiment scripts or in an override file given through
``FLOW_OVERRIDES``. Databases were copied into a build of their own first.

.. list-table::
   :header-rows: 1

   * - step
     - input
     - time
   * - ``scripts/check_trunks.tcl`` and ``scripts/check_trunk_guides.tcl``
     - lane-c4-route-c ``final.odb`` and ``11_groute.odb``, lane-c4-route-d
       ``11_groute.odb``
     - under a minute each
   * - trunk wires removed and routed again on three rules
       (``detailed_route``, four passes to 0 violations)
     - lane-c4-route-c ``12_routed.odb``
     - 49 minutes
   * - ``flow/scripts/global_route.tcl`` on the new rule
     - lane-c4-route-d ``10_cts.odb``, rule changed
     - 3 minutes
   * - global route stopped before antenna repair
     - lane-c4-route-d ``10_cts.odb``
     - 2 minutes

``scripts/check_trunks.tcl`` still fails where it must. It fails on run
lane-c4-route-c (555 pieces, now with the place of each), on the planted
trunk without its rule (``has no non-default rule``) and on the planted 20 um
Metal3 wire (``clknet_4_0_0_clk_regs: 20.00 um on Metal3``), the two cases
of ``scripts/flow_faults.sh final``. These were run one by one with the same
commands as that script, at two threads.

Routing the trunks again on their layers
----------------------------------------

The router has no layer range for one net, but it takes one for all nets
from ``set_routing_layers``, and it leaves routed nets alone unless they
take part in a violation. Two trials used that on the signed-off partition
of run lane-c4-route-g3 (450 pieces on 555 trunks), and on the routed top
of run top-c4-route-i-eco (206 pieces), after their repair rounds. Each
took the database before fill (``15_eco_paths.odb``, ``18_eco_last.odb``),
took the wires off every net on a rule and dropped the guides of every
routed net, since the router stops on a guide outside its range (DRT-0155,
from an antenna jumper on TopMetal1).

Held to the trunk layers, with every net that the router rips up held
there too, the partition's route did not converge. At eight threads its
passes left these violations, and it was stopped after 51 minutes::

    2319  578  588  420  392  344  320  320

With the rule put on the top's channel trunks as well, its route stood in
one worker for over 20 minutes after 833 violations, and was stopped.

``flow/trials/trunk_reroute.tcl`` was meant to route in two steps in one
session: four passes held to the trunk layers, then the whole stack open
again. It was run on copies of both builds (eight threads for the
partition, six for the top), with the commands of a flow stage::

    LEVEL=tqm_lane BUILD=<build>/tqm_lane INPUT=<build>/tqm_lane/15_eco_paths.odb \
      OUTPUT=<build>/tqm_lane/16_trunks.odb openroad -exit -no_init flow/trials/trunk_reroute.tcl

.. list-table::
   :header-rows: 1

   * - level
     - violations after each held pass
     - violations after each later pass
     - stopped after
   * - tqm_lane
     - 2,319, 578, 588, 420
     - 839, 839, 840, 812, 788, 772, 754
     - 4,325 s
   * - tqm_top
     - 1,747, 454, 428, 408
     - 816, 817, 816, 808, 801, 800, 793, 782, 779
     - 4,283 s

The later passes report each violation twice and took off 2 to 3% a pass,
and both runs were stopped. The trial below showed why. The router keeps
the layer range and the pass limit of its first run in a session, whatever
``set_routing_layers`` says before the next: a second route there stopped
with ``Guide in net net26698 uses layer TopMetal1 (12) that is outside the
allowed routing range [Metal4 (8), Metal5 (10)]`` after the range had been
set to Metal1 to TopMetal1. The later passes above were therefore held as
well, and every signal net that they ripped up could go only onto the
trunk layers. What the held passes left lies mostly on Metal4 and Metal3::

    tqm_lane: 246 shorts, 174 spacing; Metal4 239, Metal3 152, Metal5 27, Metal2 2
    tqm_top:  356 shorts, 51 spacing, 1 cut short; Metal3 240, Metal4 151, Metal2 14, Metal5 2

Signal nets use Metal4 and Metal5 too, and their wires and the via stacks
of nearby pins stand where the held route puts the trunks. Most violations
pair a trunk with a signal net, and many pair two clock nets. An earlier
run of the same two steps on the top, which also kept the first pass
limit and ended after four more passes with 610 violations, shows what the
held route gives: the top's trunk check read no piece off Metal4, Metal5
and TopMetal1 (206 before), and only the 50 trunks without the rule failed.

Trunks first
------------

The conflicts go if the trunks are laid before the rest. At the detailed
route stage nothing is routed yet, and the router leaves a net without
guides alone. ``flow/trials/trunk_first.tcl`` hides the guides of every net
not on a rule, routes the trunks held to their layers (a trunk guide that
antenna repair lifted to TopMetal1 is brought down to Metal5 first), and
gives the guides back. Since the router keeps its first range in a session,
the rest must be routed in a session of its own, by the detailed route
stage's script on the saved result.

The held route ran on copies of the global routes of run lane-c4-route-g3
(``11_groute.odb``, eight threads) and top-c4-route-i (six threads). On the
top it ran a second time with the rule given first to the trunks along the
channels, which the flow leaves without it because global and detailed
routing found no room for it there among the other nets:

.. list-table::
   :header-rows: 1

   * - level
     - nets routed
     - violations after each pass
     - time
     - trunk check on the result
   * - tqm_lane
     - 558, every trunk of the tree at that stage
     - 963, 14, 5, 1, 0
     - 3 min 9 s
     - PASS: no piece off Metal4 and Metal5, 79,793 um on Metal5 and
       54,366 um on Metal4
   * - tqm_top
     - 414
     - 810, 1, 0
     - 1 min 35 s
     - 50 failures, all trunks along the channels without the rule; no
       piece off Metal4, Metal5 and TopMetal1
   * - tqm_top, with ``RULE_ALL=1``
     - 414, the 50 trunks along the channels given the rule first
     - 736, 0
     - 5 min 27 s at two threads
     - PASS: no piece off Metal4, Metal5 and TopMetal1, all 173 trunks on
       the rule

These runs routed the rest in the same session, and so stopped (the
partition, on DRT-0155) or were stopped (the top, held to the trunk
layers). On the partition, the detailed route stage's script
(``flow/scripts/detail_route.tcl``, eight threads) was then run on a saved
held route in a session of its own. Its first route ended clean in 54 min
47 s, against 60 min 38 s from the same global route without the trunks
laid first::

    28678  3563  2847  67  7  2  2  0

But it did not leave the trunks where they were. On that route
(``12_routed_first.odb``, before the antenna rounds, which were stopped)
the trunk check reads::

    469 trunk pieces off Metal4/Metal5 over 2.0 um
    trunk wire on Metal4       45802.3 um
    trunk wire on Metal5       62321.6 um
    trunk wire on Metal2        1341.2 um
    trunk wire on Metal3        2943.0 um
    longest piece off the trunk layers: 43.68 um

The pieces, 273 on Metal3 and 195 on Metal2, are as many as in a route
without the trunks laid first (450 in run lane-c4-route-g3), and trunk wire
on Metal5 fell from 79,793 to 62,322 um. Started on the saved database, the
router took the trunks up with the other nets and laid them again with the
whole stack open.

Trunks held through the rest of the route
-----------------------------------------

The trunks laid first are now kept where they are. ``flow/scripts/trunk_hold.tcl``
detaches each trunk's routed wire from its net, keeps it in the block with its
number in a property of the net, and gives the net special wiring of the same
shapes, at their true width and with cut ends, without guides. The router
reads special wiring as fixed and routes the rest round it. Afterwards each
held wire is attached to its net again, as the router wrote it, so that
extraction, timing, the antenna check and the GDS see an ordinary routed net.
On the held trunk route of the trial above (558 nets, 14,842 shapes), a hold
and a release in two sessions gave the trunk check the same totals as
before, to the tenth of a micron (Metal5 79,792.6 um, Metal4 54,365.5 um, no
piece off the trunk layers).

The flow now works this way at both levels:

- A stage of its own, ``flow/scripts/trunk_route.tcl``
  (``11_trunks.odb`` on the partition, ``13_trunks.odb`` on the top), gives
  every trunk the double rule, hides the other nets' guides, routes the
  trunks held to their layers, repairs their antennas with diodes only and
  routes them again in the same session (so still on their layers), gives
  the guides back and holds the trunks. It stops on a trunk without wires or
  with a router violation.
- The detailed route stage routes the rest in a session of its own, with
  its antenna rounds, and gives the trunks back at the end.
- Each ECO round (``flow/scripts/eco.tcl``, ``flow/tqm_top/eco.tcl``) and the
  partition's weak-buffer stage (``flow/scripts/eco_paths.tcl``) hold the
  routed nets on the rule before their detailed routes and give them back
  after, in place of taking their wires off and routing them again.

The first runs of it, run lane-c4-route-h (the partition, from the global
route of lane-c4-route-g3, build size/g4) and run top-c4-route-j (the top,
from the global route of top-c4-route-i on the views of lane-c4-route-g3,
build p12), both stopped at the end of their first route of the rest, after
2,750 s and 3,254 s, with::

    Signal 11 received
     2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
     3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

The router had finished its passes and was writing its pin access back. Why
that write fails with the trunks on special nets was not traced into the
router's code; three runs of ``pin_access`` alone narrowed it down. On the
partition's ``11_trunks.odb`` (five threads), ``pin_access`` with the trunks
held stopped the same way; with the trunks given back first it ended cleanly in
8 min 13 s, and with the trunks held and the kept pin access cleared it
ended cleanly in 8 min 12 s. ``flow/scripts/held_route.tcl`` now clears it
(every cell's pattern number and every pin's access points) before each
detailed route while trunks are held, and both runs were started again from
their trunk stages' saved databases (their second start, commit b0d10e3).
The figures below are from that start.

.. list-table::
   :header-rows: 1

   * - level
     - trunk stage: nets, violations by pass, antennas
     - first route of the rest: violations by pass
     - trunk check on the first route, trunks given back
   * - tqm_lane (lane-c4-route-h)
     - 558, none given the rule; 963, 14, 5, 1, 0; 2 nets over the antenna
       rule, 0 after one round of diodes; 938 s at eight threads; 558 held
       (14,897 shapes)
     - 24486, 2752, 1968, 11, 1, 1, 0
     - PASS: 558 trunks, no piece off Metal4 and Metal5 (Metal5 79,810.7
       um, Metal4 54,386.1 um)
   * - tqm_top (top-c4-route-j)
     - 414, the 50 trunks along the channels given the rule; 736, 0; 2
       nets over the antenna rule, 0 after one round; 669 s at six threads;
       414 held (7,215 shapes)
     - 27765, 7756, 7081, 385, 59, 4, 4, 0
     - PASS: all 173 trunks on the rule, no piece off Metal4, Metal5 and
       TopMetal1 (Metal4 9,456.0 um, Metal5 10,632.4 um, TopMetal1 947.1 um)

The partition's check on that route counted 556 trunks at first (Metal5
77,952.5 um, Metal4 53,018.7 um), since
``clock_trunks`` took the antenna diode on each of the two repaired trunks
for a clock pin, and so left them unchecked. The trunk checks now use
``scripts/trunk_nets.tcl``, which does not count a diode as a clock pin; on
the final database of run lane-c4-route-g3 it finds 558 trunks and 460
pieces, where the old count was 554 trunks and 450 pieces. The planted fault
``tests/cases/flow/trunk_diode.tcl`` gives the trunk ``clk`` a diode and a
20 um piece on Metal3: the old check passed over it, and the new one stops
on it (``FAIL  clk: 20.00 um on Metal3``; ``scripts/flow_faults.sh final``
on build size/fk: 5 passed, 0 failed).

Two more faults came out of the second start:

- The trunk stage hid the other nets' guides and made them again in the
  order that it had read them, but a new guide goes to the head of its
  net's list, so every net with more than one guide (65,317 on the
  partition) got its guides reversed. The stage now makes them last first,
  and a held trunk now keeps its own guides and gets them back with its
  wire. The same save and remake on 3,000 nets of the partition's global
  route, and a hold and release of its 558 routed trunks, left every guide
  list as it was.
- The partition's first repair round (``13_eco_slow.odb``, slow corner,
  setup and hold on the placement estimate) stopped in ``repair_timing``
  after 93 s::

      [WARNING RSZ-0075] makeBufferedNet failed for driver u_rotator/_12415_/Y
      [ERROR RSZ-0074] Failed to build tree from global routes for pin
      'u_rotator/_11836_/X' and net 'u_rotator/_04354_' at grid (874800,
      1069200): found route to 1 pins, expected 2

  Putting the guides back in order on a copy of that route, and giving
  the trunks the guides of run lane-c4-route-g3's route, did not change
  it. The net is the same in both runs (pins, guides, preferred access
  points), and the global route loaded at the start of the round gives it
  the same wire (3 fF) in both. What differs is the repair's own course:
  run lane-c4-route-g3's round first buffered one net for fanout and then
  went through, while here, with the repair's debug output on, the first
  endpoint improved from -0.411 to +0.030 ns, the next pass made it worse
  (-0.165 ns) and was taken back, and the buffering on the pass after that
  failed as above. Why a pass that was taken back leaves a global route
  that misses a pin was not traced. ``-skip_pin_swap`` did not change it.
  Two trials put the incremental global route after the repair instead, so
  that the repair would buffer on its own trees, and marked the changed
  nets for the incremental route by connecting one pin of each again.
  Both stopped in the repair's first pass with a segmentation fault in
  ``grt::GlobalRouter::addDirtyNet``, called from ``odb::dbInst::swapMaster``
  through the global router's callback, once with the routing layers set
  before the repair and once with them set after it: the global router
  follows the database's changes even before it is started. A third trial
  loaded the whole global route into the router before the repair
  (``estimate_parasitics -global_routing`` right after the incremental
  start, the placement estimate then taken again as before): the repair
  took another course, warned 33 times that it could not buffer
  ``u_rotator/quad7[0]``, and stopped with RSZ-0074 on another net
  (``u_rotator/_02848_``, found route to 2 pins, expected 3). None of the
  three is in the flow. As a control, the same round of commit 37ad388
  (``TRUNKS_FIRST=0``) on run lane-c4-route-g3's detailed route went
  through its setup repair as it had in that run (one net buffered for
  fanout, 26 buffers inserted, 137 cells resized, pins swapped on 93); it
  was stopped after that. So the stop depends on the database the round
  starts from. Why it does is in the next section: the round's script did
  not keep the placement estimate that it set for the repair.

The sizing round on extracted wires does not build trees from the global
route, so it was run on that copy as a trial of the hold in a repair round
(``flow/scripts/eco.tcl`` with ``ECO_WIRES=extracted``, four threads)::

    before repair: setup -0.224 ns, hold 0.095 ns   (slow corner, extracted)
    sizing pass 1: setup 0.023 ns on the extracted wires
    sizing pass 2: setup 0.046 ns on the extracted wires
    sizing passes 3 and 4: setup 0.046 ns
    120 nets to route again
    trunk hold: 558 nets held as special wiring (14897 shapes)
    violations by pass: 164, 62, 58, 0     (9 min 47 s)
    antenna check: 0 net violations
    trunk hold: 558 held nets given back their wires

and the trunk check on its result reads PASS: 558 trunks on the rule, no
piece off Metal4 and Metal5, Metal5 79,810.7 um and Metal4 54,386.1 um, to
the tenth of a micron the wire of the first route (the trunks were held
through the antenna rounds too). The round took 25 minutes. So a repair round that
reroutes the nets it changes leaves the held trunks where they were; what
stops the partition's repair rounds is the estimated round's
``repair_timing``, not the hold.

The message of commit 6cb2717, which put the guides back in order, names
the reversed guides as the cause of the RSZ-0074 stop; the copy above shows
that they were not. Both runs were started a third time from their trunk
stages at that commit, in which the trunk stages were not yet behind
``TRUNKS_FIRST`` (eight threads for the partition's routes and six for the
top's).
On the partition, the trunk stage ended in 1,137 s (963, 14, 5, 1, 0; two
nets over the antenna rule, 0 after one round of diodes; 515,881 guides
given back) and the detailed route stage in 3,658 s (first route 24287,
2809, 1888, 17, 1, 1, 0; 11 nets over the antenna rule, 0 after one
round). The trunk check on its result (``12_routed.odb``, trunks given
back) reads PASS: 558 trunks, no piece off Metal4 and Metal5, Metal5
79,810.7 um and Metal4 54,386.1 um. The first repair round then stopped
after 60 s on the same RSZ-0074, on the same net, as in the second start.
On the top, the trunk stage ended in 658 s (736, 0; two nets over the
antenna rule, 0 after one round), and the first route of the rest went
27693, 7937, 6877, 349, 66, 37, 37, 0. The trunk check on it, trunks given
back on a copy, reads PASS: all 173 trunks on the rule, none off Metal4,
Metal5 and TopMetal1 (Metal4 9,456.0 um, Metal5 10,632.4 um, TopMetal1
947.1 um). 258 nets broke the antenna rule after that route, and the run was
stopped by hand in its first antenna round, for want of time; it did not
reach the repair rounds.



The repair rounds on the placement estimate
-------------------------------------------

The estimated round sets ``estimate_parasitics -placement`` before
``repair_timing``, so that the repair buffers on Steiner trees of the
placement. OpenROAD's own ``repair_timing`` procedure (read with ``info body
repair_timing`` in the openroad of this machine, 26Q2) does this first::

    if { [design_is_routed] } {
      est::set_parasitics_src "detailed_routing"
    }

On a routed database the repair therefore rebuffers from the global
router's routes (``makeBufferedNetGroute``, the function that raises
RSZ-0074), whatever the script set. Those routes are where the two runs
differ: written out with ``write_guides`` right after the incremental start,
the global routes of lane-c4-route-g3 and lane-c4-route-h come to 734,568
and 734,598 lines (the net ``u_rotator/_04354_`` has the same five guides in
both). The repair's course follows the routes, and on lane-c4-route-h's it
reached a rebuffer on a route that missed a load, right after a pass that
was taken back (why that pass left the route short was not traced). The
round now runs ``repair_timing -setup`` inside
``estimate_on_placement`` (``flow/scripts/eco.tcl``, commit 80f66dc), which
makes ``design_is_routed`` answer 0 for that one command, so the repair
keeps the placement estimate as the script's comment always said. Sizing
rounds on extracted wires and the hold repairs are unchanged.

The partition's rounds were run again on the detailed route stage's result
of lane-c4-route-h (fourth start, commit 80f66dc, ``make -o lane-route
lane-final TRUNKS_FIRST=1`` on build size/g4, four threads for the repairs
and eight for the routes):

.. list-table::
   :header-rows: 1

   * - Round
     - Time
     - Repair (flow's own figures)
     - Router violations by pass
   * - ``13_eco_slow.odb``, slow, setup and hold on the placement estimate
     - 1,135 s
     - -0.411 ns before; 26 buffers inserted, 137 cells resized, pins
       swapped on 93, -0.046 ns after on the estimate; 2 hold buffers; 384
       nets routed again
     - 821, 407, 351, 7, 0; 0 antenna nets
   * - ``13_eco_sized.odb``, slow, sizing on the extracted wires
     - 949 s
     - -0.114 ns before, +0.004 ns after the first of four passes; 17 nets
       routed again
     - 87, 7, 7, 0
   * - ``14_eco_fast.odb``, fast, hold
     - 43 s
     - hold +0.022 ns: nothing to repair
     - not routed
   * - ``15_eco_paths.odb``, weak buffers off the near paths
     - 728 s
     - 5 buffers removed on 2 endpoints within 0.05 ns; +0.051 ns with the
       joined nets timed without wire; 10 nets routed again
     - 2, 0

The slow round's repair gave the same figures as lane-c4-route-g3's round
(26 buffers, 137 resized, -0.046 ns). Each round held the 558 trunks as
special wiring (14,897 shapes) and gave them back after. Fill, GDS and the
three timing views, each in a session of its own, followed. On the final
database ``make lane-trunks`` reads::

    0 trunk pieces off Metal4/Metal5 over 2.0 um
    trunk wire on Metal5       79810.7 um
    trunk wire on Metal4       54386.1 um
    558 nets on rule CLOCK_2W2S
    trunk check: PASS

the trunk wire of the first route to the tenth of a micron, and ``make
lane-chains`` reads 16 chains of 397 flops, all 6,352 flops on a chain,
PASS.

The whole sign-off of that result (``signoff run signoff/tqm_lane.toml -D
pnr=<build size/g4> -j 6 --record``, commit 80f66dc, 75 minutes) ended in
``SIGNOFF FAIL tqm_lane``: 25 checks passed, setup +0.004 ns and hold
+0.018 ns among them, and routing, DRC and LVS failed, all on trunks::

    FAIL  lvs          fail shorts: 33 shorts: clknet_4_0__leaf_clk_regs [...]
    FAIL  routing      rules/Metal_Spacing/Metal2: 85, Metal3: 5, Metal4: 12;
                       rules/Short/Metal2: 1, rules/Short/Metal3: 35
    FAIL  drc          M2.b: 85, M3.b: 5, M4.b: 12 (min. space 0.21 um)

Every short and spacing violation has a trunk on one side. The first one
named, ``clknet_1_0_0_cclk[3]`` against a leaf net on Metal2 at (1016.640,
58.040) um, lies in a patch of the trunk's wire (``NEW Metal2 TAPER (
1016640 58590 ) RECT ( -100 -570 100 0 )`` in the final DEF): the router
writes such patches as RECT entries after a point of a path, and
``dbWirePathItr``, which ``hold_trunks`` read the shapes with, passes over
them. So every route with the trunks held saw them without their 5,799
patches (558 trunks), mostly at the pins on Metal2 and Metal3, and laid
other nets there. The trunk check did not see it, since the patches are the
trunks' own.

Commit 0b97559 holds the patches too (``trunk_patches_to_special`` in
``flow/scripts/trunk_hold.tcl``: each RECT entry, read from the wire's
opcodes as a PATH with its layer, X, Y and four offsets, becomes a box of
the special wiring; any other sequence stops the hold), 20,696 shapes in
place of 14,897, and adds a last route after the repair rounds of both
levels, ``flow/scripts/trunk_clear.tcl`` (``16_trunk_clear.odb`` in the
partition, ``19_trunk_clear.odb`` at the top, with ``TRUNKS_FIRST=1``),
which holds the trunks again and lets the router repair whatever breaks a
rule against them. On the repair rounds' result of lane-c4-route-h it found
138 violations, the 36 shorts and 102 spacing violations that sign-off had
counted, and left 0 after four passes (8 threads, 11 minutes). Fill,
GDS, views and the project's checks were then made again from it (``make
-o lane-eco lane-final``). The clearance stage itself was run by hand, with
the command of make's stage and the slow corner named in its environment,
since make would have made the repair rounds again first: their stamps count
the changed ``trunk_hold.tcl``. A clean rebuild holds the patches from the
trunk stage on, so its repair rounds route otherwise than this run's.

The whole sign-off of that result (``signoff run signoff/tqm_lane.toml -D
pnr=<build size/g4> -j 6 --record``, commit 0b97559, 69 minutes) ends in
``SIGNOFF PASS tqm_lane``: 28 checks passed, routing, LVS (10 of 10
items) and DRC (3 of 3, 4,166 s) among them. It reads setup +0.004 ns and
hold +0.018 ns, as the failed run had: the clearance route moved no cell.
Its figures are in runs/signoff.csv. On the same final database ``make
lane-trunks`` passes (558 trunks, none off Metal4 and Metal5, Metal5
79,810.7 um, Metal4 54,386.1 um, 558 nets on the rule) and ``make
lane-chains`` passes. ``scripts/scan_shift.py`` shifts through all 16
chains of its final netlist (6,352 flops, longest 397): PASS, and
``scripts/idle_power.py`` reads 1.846 mW idle over 57.105 mW of workload at
the typical corner, 3.2% against the limit of 15% (clock network 1.491 mW,
ungated registers 0.328 mW): PASS. Run lane-c4-route-h is the first
partition that passes both sign-off and the trunk check.

The held patches then broke the placement check of the antenna rounds: in
the top's first repair round of run top-c4-route-j the trunks, patches
held, stood over 834 cells for DPL's blocked-layer check (DPL-0010, then
DPL-0033 stopped the round). On the top's detailed route, ``check_placement``
passes with the trunks given back and fails with them held. Since commit
598199a the antenna rounds check the placement with the trunks given back
and hold them again after (``check_placement_held`` in
``flow/scripts/held_route.tcl``). The partition's run needed no antenna
round after the change, so it did not meet this. The same check at the
start of the detailed route stages reads the trunk stage's held trunks,
and stopped the top's route on the views of lane-c4-route-h (build p13) on
DPL-0033 five seconds in; with ``check_placement_held`` there too (both
levels), that route got past the check into pin access (421 trunks held,
10,414 shapes). It was still running at the end of this session and has
no result.

The top with the trunks laid first
----------------------------------

Run top-c4-route-j (build p12, on the views and GDS of lane-c4-route-g3)
went on from its trunk stage of commit 6cb2717. Its detailed route stage
(commit b3ab373, trunks held without their patches) took 8,680 s: first
route 27693, 7937, 6877, 349, 66, 37, 37, 0 violations, then three antenna
rounds (258, 29 and 3 nets over the rule, 0 after the third). Its first
repair round then stopped on DPL-0033 (above) and was made again at commit
598199a, with the rest of the repair stage (``make -o top-route top-final
TRUNKS_FIRST=1``, patches held):

====================  ========  ================================================
round                 time      flow's own figures
====================  ========  ================================================
15_eco_slow.odb       2,362 s   setup -0.297 to -0.041 ns, hold -0.283 to
                                +0.052 ns, 29 to 6 slew or load misses; 250
                                nets routed again; one antenna round
16_eco_skew.odb       956 s     port skew of clk 0.781 ns before and after: "no
                                gated branch can raise the mean of clk by
                                0.331 ns"; setup +0.069 ns, hold +0.055 ns
17_eco_fast.odb       494 s     fast hold -0.010 to +0.051 ns
18_eco_last.odb       36 s      setup +0.069 ns, hold +0.054 ns: nothing to
                                repair
19_trunk_clear.odb    301 s     0 violations on the first pass, 0 antenna nets
====================  ========  ================================================

``make top-trunks`` on its final database reads 4 failures, against 256 on
run top-c4-route-i-eco::

    174 clock nets above the leaf level
    FAIL  clk has no non-default rule
    FAIL  clk: 4.32 um on Metal3 at (1860.48 0.84)
    FAIL  clk: 6.24 um on Metal3 at (1864.80 14.70)
    FAIL  clk: 5.88 um on Metal2 at (1871.04 14.70)
    trunk wire on Metal4 9469.9 um, Metal5 10632.4 um, TopMetal1 947.1 um
    173 nets on rule clock_trunk

All 173 trunks of the route keep their layers and their rule. The one
failure is the clock port's own net: the first repair round buffers the
port once (``clock_port_buffer_117399``, which takes the port net's
antenna diodes with it), which leaves ``clk`` as a new short net from the
port on the south edge to that buffer, with no rule and routed by the rest
of the router on Metal2 and Metal3. ``make top-final-chains`` passes (2,655
flops on 8 chains). The run was not signed off whole. Sign-off's routing
and clocks checks alone (``signoff run signoff/tqm_top.toml -D
pnr=<build p12> -D lane_views=views_g3 --only routing,clocks -j 6``, commit
c62cc71, 7 minutes) read::

    PASS  routing      6 of 6 items passed, 242 s
    FAIL  clocks       22 of 24 items passed, 402 s
      fail port_skew/func/slow_1p08V_125C/clk: 0.74062 ns (at most 0.5),
        u_edge3/obs_sof$_DFF_PN0_/CLK at 6.659, mean 5.918; 7 of 344 port
        registers over
      fail port_skew/func/typ_1p20V_25C/clk: 0.54058 ns (at most 0.5),
        u_edge3/obs_sof$_DFF_PN0_/CLK at 4.265, mean 3.724; 6 of 344 port
        registers over

So the held trunks leave the top's routing clean, but its port skew is
over the limit (run top-c4-route-i-eco: 0.473 ns). The flow read 0.781 ns
after its skew round, whose gated branches can only raise the mean ("no
gated branch can raise the mean of clk by 0.331 ns"); the misses are a few
late port registers at u_edge3, which need their branch made faster.

What is open
------------

Run lane-c4-route-h passes sign-off and the trunk check. It was made in
parts: its trunk stage and detailed route stage held the trunks without
their patches, its repair rounds did too, and the clearance stage that
repaired what this left was run by hand on their result. A clean rebuild
with ``make TRUNKS_FIRST=1`` holds the patches from the trunk stage on, so
its routes will differ from this run's, and it has not been made.

The top's runs, top-c4-route-i-eco and top-c4-route-j, are built on the
views and GDS of run lane-c4-route-g3, whose trunk check fails with 460
pieces. No top has yet been built on the views of lane-c4-route-h.
``make top-trunks`` fails on run top-c4-route-i-eco with 256 failures,
and on top-c4-route-j, with the trunks laid first, with 4, all on the clock
port's net that its repair stage makes; that run also leaves a port skew of
0.781 ns, and was not signed off. The port net needs the rule and a hold
once the port buffer is in, and the port registers need balancing against
the held trunks' arrivals, before a top made this way can pass.

The antenna jumpers on trunks need ``repair_antennas`` to leave the clock
nets alone, or diodes only. That is part of the global route stage's antenna
repair, not of its routing layers, and is left to that stage. Until then,
``scripts/check_trunk_guides.tcl`` finds such a trunk right after global
routing, and the trunk stage (``flow/scripts/trunk_route.tcl``) brings its
guide down to the top trunk layer.
