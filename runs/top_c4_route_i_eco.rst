Repair of the routed top of run top-c4-route-i, with the strap vias
====================================================================

Run top-c4-route-i-eco repairs the routed top of run top-c4-route-i again,
from its detailed route (``14_routed.odb``), with the repair stage of commit
7746c54. The sign-off of top-c4-route-i had failed on two things that this
commit changes: slew at the clock port and the static drop at VSS. The run
ran in ``build/p10``, on a copy of build/p8's routed database and mapped
netlist, with the partition's views of run lane-c4-route-g3 (signed off):

::

    make -o top-route BUILD=build/p10 LANE_VIEW_DIR=views_g3 \
      top-gds top-final-chains top-trunks

``-o top-route`` keeps make from building the top again from its
floorplan: commit 7746c54 also changes the grid stage (below), and the
stage stamps would otherwise have rebuilt every stage from there.

Causes found
------------

VSS drop at clkbuf_1_1_2_clk
  The static drop at VSS was 2.07% (24.8 mV) at clkbuf_1_1_2_clk (2192.9,
  896.2) in run top-c4-route-i. Read from sign-off's VSS.voltage.csv, the
  worst points are the clock root buffers in the channel between u_lane0
  and u_lane1 (clkbuf_1_0_0_clk, clkbuf_1_1_1_clk, clkbuf_1_1_2_clk,
  delaybuf_147_clk, each an sg13g2_buf_16), with VDD at 3 mV on the same
  rows. The channel holds one VDD strap of the core grid on TopMetal1 and a
  VSS strap that pdngen adds at the layer's least width, 1.64 um. The grid
  stage's log has the cause::

      [WARNING PDN-0110] No via inserted between TopMetal1 and TopMetal2 at
        (2183.1800, 855.4400) - (2184.8200, 857.6400) on VSS

  36 times, for every crossing of that strap with a VSS strap on TopMetal2,
  in the lower and the upper channel. A TopVia2 needs more TopMetal1 than
  1.64 um, so the strap reached the supply only through the channel's
  Metal1 rails at its two ends. The grid script did not stop on it.

Slew at the clock port
  The port-buffer edit of the repair stage moved the port net's loads onto
  the buffer but left the routing rounds' three antenna diodes on the port
  net, one of them 880 um from the port, so each slow round found the net
  over the limit again and buffered it once more.

Fixes (commit 7746c54)
----------------------

* flow/tqm_top/strap_vias.tcl finds every crossing of a TopMetal1 strap
  with a TopMetal2 strap of the same net that holds no via, and adds a pad
  of the via's own TopMetal1 enclosure (2.2 x 2.2 um) and the grid's via
  there. Each pad keeps TopMetal1's spacing to every shape of another net,
  routed signal wires among them, or the stage stops. The grid stage runs it
  after pdngen, and the first repair round runs it on a top whose grid was
  made before.

  On the routed database of run top-c4-route-i it found the 36 crossings,
  added 36 pads and vias at x = 2184.00 um, and then found none missing (21
  s). Sign-off's own VSS script, run by hand on that database, then read
  4.49 mV (0.37%) against 24.8 mV before. On the grid stage's database of
  that run (``5_grid.odb``) it found and joined the same 36. That was a
  separate session on a copy; no top has been placed and routed from a
  grid stage with the vias, so a clean rebuild takes a path that was not
  run whole.

* The port-buffer edit moves the port net's antenna diodes onto the
  buffer's output, with the wire that they guard. A port net that drives
  its buffer alone is not buffered again.

Repair rounds
-------------

===============  ========  ==================================================
round            time (s)  result (the flow's own figures)
===============  ========  ==================================================
slow             1,459     36 strap vias; 2 clock pins moved, the clock port
                           buffered and its 3 diodes moved, 1 antenna net
                           split; -0.152 ns and hold -0.129 ns before, setup
                           +0.135 ns and hold +0.050 ns after
skew             1,542     port skew of clk 0.610 to 0.449 ns (delaybuf_115_clk
                           taken out ahead of u_edge3's observed-data gate,
                           the ACLR gate's branch delayed by 0.126 ns x 4);
                           setup +0.090 ns, hold +0.051 ns
fast             668       hold -0.049 to +0.056 ns at fast
last slow        40        setup +0.077 ns, hold +0.012 ns, no slew or load
                           violation: nothing to repair
fill, GDS        119
===============  ========  ==================================================

Each round's detailed route and antenna check ended with no violation.
The clock port is buffered once (clock_port_buffer_117388 ahead of
clkbuf_0_clk and clock_route_balance_116769), against three times in run
top-c4-route-i. ``make top-final-chains`` traces 2,655 of 2,655 flops on 8
chains with no problem. ``make top-trunks`` fails with 256 failures (263 in
top-c4-route-i): trunk pieces off the trunk layers, and the leaf nets of
u_edge0's observed clock with no non-default rule.

Whole sign-off
--------------

::

    signoff run signoff/tqm_top.toml -D pnr=build/p10 -D lane_views=views_g3 \
      -D lane_report=<lane-c4-route-g3's report.json> -j 8 --record \
      --out build/signoff/top_p10

It ran on commit ed81466, whose pending list no longer held the rows for
slew at the clock port, the VSS drop, LVS inside the partition and the
record, which this run was to judge.

The run took 92 minutes with 8 cores (DRC, the longest check, 4,717 s) and
ends in::

    SIGNOFF OPEN tqm_top (not signed off): 29 passed; open: mutants;
      not applicable: frozen, rebuilt, faults, record

    PASS lock, design, size, placement, structure, antenna, grid, bench,
      equiv, crossings, coverage, macros, parasitics, electrical, slack,
      corners, exceptions, clocks, constrained, power, sdc, gatesim,
      routing, rtl, ir, lvs, drc, levels, goals
    OPEN mutants: 83.333 % (at least 85), 25 of 30 caught (0 others proved
      equivalent), under its 'tool:' row
    N/A  record: 18 figures were written to runs/signoff.csv, not compared

=============================  ===================  ===================
item                           top-c4-route-i       top-c4-route-i-eco
=============================  ===================  ===================
setup, slow                    +0.093 ns            +0.104 ns
hold, slow / fast              +0.054 / +0.040 ns   +0.022 / +0.047 ns
port skew of clk, slow         0.451 ns             0.473 ns
clock slew, typical            76 ps                76 ps
slew pins over 0.8 ns          5 (0.939 ns)         0 (worst 0.787 ns)
IR drop, VSS / VDD             2.07% / passes       0.38% / 0.25%
LVS                            open inside the      12 of 12 (partition
                               partition            by its own sign-off)
DRC                            not run              3 of 3, 4,717 s
gate-level simulation          not run              24 of 24
standard cells                 29,289, 469,062 um2  29,300, 469,235 um2
=============================  ===================  ===================

The worst VSS point is still clkbuf_1_1_2_clk, now at 4.54 mV. The
mutant bar is the one open item: the same five survivors as in every run
since commit 234c212, none of them decided by sign-off's proof (row
tqm_top:mutants:all). The run wrote the top's figures to runs/signoff.csv.

DRC of the top
--------------

Both DRC runs name the partition's sign-off of run lane-c4-route-g3, which
passed DRC on the same partition GDS, so the deck takes the partition as
checked and reads only the top's own shapes. Before, the deck read the top
flat with the four partitions in it and was stopped by the out-of-memory
killer (run top-c4-route-h-eco, 12,048 s).

On the top of run top-c4-route-i (build/p8), ``--only drc``:

* without the kit's extra rules (``extra_rules = false``, -j 3): PASS in
  2,272 s, front-end and back-end parts at 1.5 GB each;
* with them (-j 6): PASS in 4,538 s.

Commit 9e8806c therefore keeps the extra rules in the top's configuration.

Flat timing
-----------

``python3 scripts/flat_timing.py --lane <lane-c4-route-g3>/final.odb --top
build/p10/tqm_top/final.odb --views build/p10/tqm_lane/views_g3 --out
build/flat_timing_p10 --threads 2``::

    flat_timing: PASS boundary setup 0.306 ns, boundary hold 0.147 ns;
      flat WNS 0.151 ns, hold -0.004 ns over 6 sessions

The script judges the paths through the partition boundary, which pass.
Its flat hold figure is -0.004 ns at the slow corner in function and shift
mode, on a path inside the top, from u_results/res_data[25] to the scan
input of u_aclr/acc_a_re[0]. Sign-off's timing of the same path reads
+0.022 ns (its function-mode hold report at the slow corner), and the last
repair round read +0.012 ns for the worst hold path. The two tools read
different extractions: the flat script extracts each level with the
flow's rule file, and sign-off with its own. The cause of the 26 ps was not
traced further; the path is listed as a weakness and was not repaired.

Mean register clock arrival at the slow corner is 6.292 ns in the top and
5.919 to 6.490 ns in the partitions.

Flat timing at the corners' RC
------------------------------

The flat script extracted each level once at nominal RC and timed both
corners on it. Sign-off notes on every run that the kit's extraction rules
are nominal, and that it takes maximum and minimum RC as their capacitance
times 1.12 and 0.88, which fits the 257 against 232 fF at the clock port's
buffer that the pending row on flat hold described (the wire's share scaled,
the pins' not). Since commit a11503d
each corner's session reads the parasitics with every capacitance so
scaled (``scale_spef`` in ``scripts/flat_timing.py``; a capacitance that is
not a number stops it, the planted fault ``tests/cases/flow/bad_cap.spef``
in ``make flow-faults``). The same command on the same databases
(build top/flat_timing_p10r, 24 minutes at two threads)::

    flat_timing: PASS boundary setup 0.064 ns, boundary hold 0.141 ns;
      flat WNS 0.033 ns, hold 0.022 ns over 6 sessions

    session  mode     corner      WNS        TNS     hold  hold TNS into setup  out setup  into hold  out hold
    flat     func     slow      0.033      0.000    0.022     0.000      0.064      0.265      0.285     0.201
    flat     func     fast      3.081      0.000    0.024     0.000      4.630      5.519      0.212     0.141
    views    func     slow      0.104      0.000    0.022     0.000      0.561      0.117      0.678     0.300
    views    func     fast      3.081      0.000    0.047     0.000      4.698      5.496      0.261     0.163

The session against the partition's views now reads sign-off's own
figures for the top: setup +0.104 ns, hold +0.022 ns at slow and +0.047 ns
at fast. The flat hold is +0.022 ns, no longer -0.004 ns. Flat setup,
+0.033 ns, is the partition's own worst path (sign-off of run
lane-c4-route-g3: +0.033 ns), and the boundary paths keep +0.064 ns of setup
(into the partitions) and +0.141 ns of hold, which the nominal RC had read
at +0.306 and +0.147 ns.
