Partition size with folded inverters
====================================

The synthesized partition of run lane-c4-route-f holds 54,856 cells with
buffers and ties aside, and the specification's size check allows at most
54,000 (1.5 times the 36,000 planned). Setup is already short on the routed
partition, so the fix had to cost as little timing as possible, and no
function could be cut.

Cause
-----

Two leftovers of technology mapping account for about 2,000 cells. ABC maps
with ``map -B 0.9`` and keeps an inverter behind many gates whose complement
the kit has (nand2 and inverter where and2 would do, xnor2 and inverter for
xor2, a21oi and inverter for a21o). Yosys maps every flop to sg13g2_dfrbpq_1,
which has no Q_N, so 830 flops drive an inverter of their own. In the netlist
of main's RTL, about 5,600 cells are inverters, and 2,005 of them can be folded
into the cell that drives them.

Fix
---

``make lane-synth`` now runs two steps after ORFS synthesis. The first,
``flow/scripts/fold_inverters.tcl`` with ``fold_inverters.py``, writes the
mapped netlist to ``synth_mapped.v``, folds each sg13g2_inv_1 whose driver
allows it and writes ``synth.v``:

* a gate whose only load is the inverter becomes its complement under the
  same name (nand2, nor2, and2, or2 and their three- and four-input forms,
  xor2, xnor2, a21oi, a21o, drive strength 1 only);
* a flop that drives an inverter becomes sg13g2_dfrbp_1, whose Q_N takes the
  inverter's loads, and keeps Q only where Q has other loads. Its Q_N is as
  fast as the Q of sg13g2_dfrbpq_1, so the inverter's delay is saved.

The second, ``flow/scripts/fold_check.tcl``, proves the folded netlist
equivalent to the mapped one. It reads both flat with the kit's gate
functions and a flop model in which Q_N is the inverse of Q, turns flops,
memories and clock gates into ports, and has ABC prove the miter output
constant. It writes ``reports/fold_check.rpt`` and fails the stage otherwise.
It was seen to fail on two planted faults, three nor3 gates folded into and3
instead of or3, and the inverters of 276 flops dropped with their loads moved
to Q. The whole stage takes about 5 minutes (119 s synthesis, 20 s folding,
170 s check)::

   fold_inverters:   2005 inverters removed
   fold_inverters:    276 sg13g2_dfrbpq_1 to sg13g2_dfrbp_1
   fold_inverters:    554 sg13g2_dfrbpq_1 to sg13g2_dfrbp_1, Q kept
   fold_inverters:    358 sg13g2_nand2_1 to sg13g2_and2_1
   fold_inverters:    298 sg13g2_xnor2_1 to sg13g2_xor2_1
   fold_inverters:    236 sg13g2_nor2_1 to sg13g2_or2_1
   fold_inverters:    164 sg13g2_a21oi_1 to sg13g2_a21o_1
   ...
   UNSATISFIABLE  Time =     0.02 sec

The scan step already has sg13g2_sdfrbp_1 as the twin of sg13g2_dfrbp_1, and
stitching takes Q, which it connects where the flop had none. On the placed
partition the floorplan check reads ``6352 scan flops for 6352 flops in
synthesis``, and ``scripts/scan_shift.py`` on the stitched database passes
all 16 chains of 397 flops. The four-state reset simulation of the folded
netlist (``scripts/four_state.py --level lane --netlist
build/fi/tqm_lane/synth.v``) passes with no unknown control sample and none of
the 283 state bits unknown at the end.

Sign-off's size check on the folded netlist (``signoff run
signoff/tqm_lane.toml --only size -D pnr=build/fi``) reads::

   52851 cells (at most 54000), buffers and ties aside; 36000 planned

It still ends FAIL, because the pending row ``tqm_lane:size:cells`` then has
nothing under it. The row must be removed in the run that takes this change
to sign-off.

Synthesis variants
------------------

Every variant was synthesized on main's RTL (commit a236a9f) with the slow
Liberty, one synthesis each. The cell count leaves buffers and ties aside
(sign-off's count is 4 lower for Kogge-Stone and the fold). Slack is the
worst per group from OpenSTA on the synthesized netlist with sign-off's SDC,
no wires, ideal clocks and the reset pins false (a scratch script, not
committed). The adder variants set SYNTH_OPERATIONS_ARGS; Kogge-Stone is the
flow's default.

============================  =======  =======  =======  ======  ======  =======  ======  ======  =====
variant                       cells    ref_e_q  err_e_q  y10     c2_5    pred_q   nco_q   s1_k    loops
============================  =======  =======  =======  ======  ======  =======  ======  ======  =====
Kogge-Stone (main)            54,860   2.381    2.749    1.449   1.761   2.299    2.720   2.094   2.473
Brent-Kung                    51,311   -1.188   -0.888   0.805   1.459   1.128    0.682   0.132   0.825
Han-Carlson                   52,672   1.167    1.716    1.532   1.347   2.125    1.880   1.386   1.802
Sklansky                      52,069   0.273    0.770    0.744   1.326   1.518    0.883   0.018   1.587
Kogge-Stone, folded           52,855   2.381    2.756    1.450   1.766   2.299    2.720   2.099   2.474
folded, 276 flops only        53,409   2.381    2.756    1.449   1.766   2.299    2.720   2.099   2.474
============================  =======  =======  =======  ======  ======  =======  ======  ======  =====

Sklansky with ``-booth`` gave the same count as Sklansky. The faster
adders cost 0.2 to 3.6 ns somewhere, most at the reference energy sums, while
the fold moves no group by more than 0.009 ns (z5 in u_rotator, 1.331 to
1.322 ns). The second folded variant changes only the 276 flops whose Q
has no other load than the inverter. The fold of all 830 flops is taken,
since it keeps 645 cells of margin under 53,500.

Placement
---------

The folded netlist (build ``fi``) and a baseline of the same commit without
the fold (build ``ks``, the Kogge-Stone netlist above) were placed with the
flow as it is on main and timed with ``make lane-timing``::

   make lane-synth lane-place lane-timing BUILD=build/fi
   make -o lane-synth lane-place lane-timing BUILD=build/ks

======================================  ======================  ==================  ==================
figure                                  lane-c4-route-f         baseline            folded
======================================  ======================  ==================  ==================
commit                                  e4f1178 (RTL 234c212)   a236a9f             ee2a0c7
WNS, TNS (ns)                           -0.254, -3.94           -0.111, -1.19       -0.151, -0.53
failing endpoints                       not recorded            35                  8
worst path                              u_accum ref_unselect    u_rotator quad7     u_rotator quad7
                                        to ref_e_q              to x8[19]           to x8[19]
worst slack after design repair         -0.32                   -2.02               -0.28
rebuffer chain rounds                   3                       3                   1
repair stage time                       1,240 s                 373 s               41 s
cells and area after repair             not recorded            66,674, 945,821     64,320, 933,852
                                                                um2                 um2
cells without buffers and ties          54,856 (synthesis)      54,859              52,854
======================================  ======================  ==================  ==================

Run lane-c4-route-f ran on an older flow and RTL, before the false paths
between context sums, so only the baseline compares like with like. Worst
slack per group on the placed databases (placement parasitics):

===================  =========  ========
endpoints            baseline   folded
===================  =========  ========
u_accum ref_e_q      -0.050     0.219
u_accum err_e_q      -0.105     0.709
u_rotator y10        -0.039     0.066
u_rotator x8         -0.111     -0.151
u_rotator r_i        -0.025     -0.059
u_farrow c2_5        -0.044     0.036
u_gain pred_q        -0.000     0.651
u_seq nco_q          0.541      0.992
u_seq s1_k           -0.055     0.119
u_loops              -0.019     0.273
u_refbuf             0.085      -0.054
===================  =========  ========

The folded partition is better in TNS and in eight of the eleven groups and
0.04 ns worse at its worst path, which runs through the rotator in both
builds. Each build was placed once, so differences of that order are within
what another placement of the same netlist can move.

Clock tree and global route
---------------------------

Both builds were taken through scan stitching and the clock tree stage
(``make lane-cts``, with ``-o lane-synth`` for the baseline), where setup and
hold are repaired on propagated clocks:

======================================  ==================  ==================
figure after the tree                   baseline            folded
======================================  ==================  ==================
setup before repair (ns)                -1.89               -0.82
hold before repair (ns)                 -0.58               -0.38
setup, TNS after the stage (ns)         -0.67, -38.82       -0.14, -0.42
hold after the stage (ns)               +0.02               +0.16
hold buffers                            1,467               1,457
cells and area                          71,239, 1,081,698   68,788, 1,065,249
                                        um2                 um2
stage time                              593 s               248 s
======================================  ==================  ==================

Global route (``make lane-groute``), with its own repair, then reads:

======================================  ==================  ==================
figure at global route                  baseline            folded
======================================  ==================  ==================
setup, TNS (ns)                         -1.06, -161.30      -0.81, -48.75
hold (ns)                               +0.07               +0.06
overflow                                0                   0
cells and area                          71,285, 1,082,368   68,808, 1,065,539
                                        um2                 um2
======================================  ==================  ==================

Run lane-c4-route-f read -0.64 ns setup and +0.08 ns hold after its tree and
-1.23 ns and TNS -147 ns at global route.

Not done
--------

* No detailed routing or whole sign-off ran on the folded partition, so
  equivalence to the RTL, hold at every corner and the routed setup figure
  are not known.
* The pending row for size is unchanged, since ``signoff/`` was left alone.
* A different adder for each module needs a hook between ``alumacc`` and the
  adder techmap, which ORFS does not offer (SYNTH_CANONICALIZE_TCL runs before
  synthesis), and a width rule does not separate the critical adders, which
  are 20 to 52 bits wide. Neither was tried.
* An ABC script with a delay target or area recovery needs ORFS to read
  another script than ``abc_area.script``, and was not tried.
* Gates whose output has other loads besides the inverter, the inverters
  after nor2b and nand2b (the kit has no complement), and inverters of drive
  strength 2 and above were left as they are.
