Floorplan
=========

The partition ``tqm_lane`` is hardened once and placed four times in
``tqm_top``, as a 2 x 2 array above a south strip that holds the top's own
logic and its three SRAMs. Both levels are synthesized by ORFS and then placed
by the project's own OpenROAD stages, which this chapter describes together
with the sizes they derive.

Flow
----

Synthesis runs ORFS up to its netlist, with the SRAM views taken from the kit
(the platform lacks the dual-port macro and the single-port 512 x 32), the
slow-corner Liberty, ``ABC_AREA = 1`` (its script maps for delay, and gave
faster logic on this kit than the speed script) and ``SYNTH_HIERARCHICAL = 1``,
so that cells keep their module names. The top reads the partition as its port
list alone, a black box.

The mapper leaves an inverter behind many gates whose complement the kit has
(nand2 for and2, xnor2 for xor2), and every flop is an sg13g2_dfrbpq_1, which
has no Q_N. The partition's mapped netlist (``synth_mapped.v``) therefore has
each sg13g2_inv_1 folded into its driver where that is possible: a gate whose
only load is the inverter becomes its complement, and a flop becomes
sg13g2_dfrbp_1 with Q_N driving the inverter's loads. This takes about 2,000
cells off the size check and moves no group's worst slack at synthesis by
more than 0.01 ns (runs/lane_size.rst). A miter
of the two netlists, with flops and memories cut into ports, is then proved
constant by ABC, and ``reports/fold_check.rpt`` holds the verdict.

Every later stage is one OpenROAD script that reads
the database of the stage before it and writes its own:

=================  ================================  ==============================================
make target        script                            what it does
=================  ================================  ==============================================
``*-synth``        ORFS, then for the partition      netlist ``synth.v``, the partition's inverters
                   ``fold_inverters.tcl`` and        folded into the cells that drive them and the
                   ``fold_check.tcl``                result proved against the mapped netlist
``*-floorplan``    ``floorplan.tcl`` of the level    tie cells per load, the mapper's buffers
                                                     removed, the core sized, tracks and layers
``*-macros``       ``macros.tcl`` of the level       macros placed and checked, rows cut
``*-pins``         ``pins.tcl``                      pins by edge
``*-scan``         ``scan.tcl``                      every flop swapped for its scan twin
``*-grid``         ``grid.tcl`` of the level         supply connections and power grid
``*-gplace``       ``global_place.tcl``              timing-driven global placement
``*-repair``       ``repair.tcl``                    ``repair_design``
``*-place``        ``detail_place.tcl``              detailed placement, placement and grid checks
``*-timing``       ``timing.tcl``                    slow-corner timing report
=================  ================================  ==============================================

The prefix is ``lane`` or ``top``. ``make lane-views`` writes the partition's
abstract LEF and its Liberty views from the placed partition, and ``make
lane-final-views`` from the routed one, which the top reads
(``build/pnr/tqm_lane/views_final``). Each corner is written in an OpenROAD
session of its own, since a session with several corners gives every view the
slow clock-to-output. ``write_timing_model`` leaves the grade's derates out of
a view. Its delay arcs are derated as cells by the level above, but no derate
reaches its setup and hold arcs. So ``flow/scripts/view_derate.tcl`` moves
each input's check arcs, edge by edge and clock by clock. The amount is what
the derates take from the input's worst path to a register or memory, less
what they move the input's own arrival by. On the routed partition of
lane-c4-route-i, the arcs moved by up to 0.673 ns at slow (``scan_en``),
0.222 ns at typical and 0.144 ns at fast. ``cfg_addr[6]`` moved by 0.247 ns
of setup at slow. ``make lane-check`` runs the floorplan check below, and
``make lane-image`` and ``make top-image`` draw the placed levels.

Each stage runs with four threads, so that a rerun gives the same database
byte for byte, and writes a stamp beside its output that
holds a hash of the content of its inputs (scripts, settings, SDCs, the
database before it) and of its command line. A stage is run again only when
that hash changes, never because a file is newer, and a second run of the
same stage in the checkout waits for the first. Everything is written under
``build/pnr``. ``BUILD=build/NAME`` keeps a run in a folder of its own, and
``RTL_DIR`` points synthesis at a copy of committed RTL (for example from
``git archive``), so that edits in progress stay out of a run. Sign-off then
reads that run with ``-D pnr=build/NAME``.

Scan flops replace the flops by an odb script before the power grid is built,
because the kit's ``scan_replace`` crashes once the grid exists. Each flop
becomes its twin (sg13g2_dfrbpq_1 becomes sg13g2_sdfrbpq_1, sg13g2_dfrbp_1
becomes sg13g2_sdfrbp_1) under
its own name. The scan enable is joined to ``scan_en`` and the scan input to
the flop's own output, so that no input floats until the chains are
stitched.

Partition
---------

The core is sized from the synthesized netlist without the mapper's buffers.
Each flop is counted at the area of its scan twin, a reserve of 17.5% is added
for the clock tree and timing repair, and the SRAMs are added at their full
area:

.. math::

   A_{core} = \frac{1.175\,A_{cells} + A_{SRAM}}{0.53}

The core is then cut to 1.6:1, wider than tall, with its width a whole number
of sites (0.48 um) and its height a whole number of rows (3.78 um). The die
adds 10.08 um at the west and east and 11.34 um at the south and north, for
the pins.

.. list-table:: Partition size (run lane-c4-route-i)
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis, without buffers
     - 54,066 (56,881 with the mapper's buffers)
   * - cell area with scan flops
     - 848,305 um² (754,651 um² before scan), 6,352 flops
   * - SRAM area, 3 x 685.49 x 219.77 um
     - 451,950 um²
   * - core
     - 2,091.36 x 1,307.88 um (2.74 mm², 1.599:1)
   * - die
     - 2,111.52 x 1,330.56 um
   * - utilization after placement
     - 51.1% (65,296 cells, 944,658 um²)

The three RM_IHPSG13_2P_512x32_c2_bm_bist stand in the corners of the core,
with their signal pins, all on one long edge of each macro, facing the
central band:

==========  ==========  ===========  ====================
instance    corner      orientation  pins face
==========  ==========  ===========  ====================
first       north-west  R0           south
second      north-east  R0           south
third       south-east  MX           north
==========  ==========  ===========  ====================

The stage takes the macros by master name and in order of instance name, and
checks that each lies inside the core and on the manufacturing grid, keeps
10 um from every other macro, and has the orientation and pin side of its
edge. A violation stops the stage. Rows are cut under each macro and its
10 um keep-out.

Pins sit on the die edge, on Metal3 on the west and east sides and on Metal2
on the south side, each on the stretch of its edge that no macro shadows.

======  ==================================================  ===========
edge    ports                                               count
======  ==================================================  ===========
west    ``obs_*``                                           29
east    ``ref_*``                                           37
south   everything else: ``cfg_*``, ``rsp_*``, ``busy``,    120
        ``clk``, ``rst_n``, scan and test controls
======  ==================================================  ===========

Signals route on Metal1 to TopMetal1. The global-route capacity is reduced by
0.65 on Metal2, 0.5 on Metal3 and 0.15 above, and the tracks of Metal1 to
Metal5 are laid at 0.48 um in x and 0.42 um in y, on the cells' own grid.

The power grid has Metal1 rails under TopMetal1 straps (2.2 um wide, 75.6 um
pitch, north to south), which carry the partition's supply pins. Each SRAM
has its supply pins ``VDD!``, ``VDDARRAY!`` and ``VSS!`` upright on Metal4,
with ``VDD!`` only in the 47 um next to the pin edge, so a macro grid crosses
each SRAM with Metal5 straps east to west (2.2 um wide, 15 um pitch) and joins
them down to Metal4 and up to TopMetal1. ``VDD!`` and ``VDDARRAY!`` join
``VDD``, and ``VSS!`` joins ``VSS``.

Top
---

The top's width follows from the partition's and its height from the
partitions and the south strip. The strip's height is its own cell area (with
scan flops and the 17.5% reserve) and its SRAMs at 53%, spread over the core
width, and at least the tallest SRAM and its keep-outs. It is not rounded to
rows. The lower partitions stand on the highest row within 48.48 um of the
strip, the upper ones 13 rows (49.14 um) above them, and the die's north edge
13 rows above those.

.. list-table:: Top size
   :header-rows: 1

   * - figure
     - value
   * - channel between partitions
     - 49.92 um between the columns (V1), 49.14 um between the rows (H1)
   * - gap to the die edge
     - 48.48 um west and east, 49.14 um north
   * - gap between the lower partitions and the strip
     - 46.80 um planned
   * - south strip
     - 266.94 um
   * - cells of the top after synthesis, without buffers
     - 18,093 (308,746 um² with scan flops), 2,655 flops
   * - die
     - 4,369.92 x 3,084.48 um (13.5 mm²), around partitions of
       2,111.52 x 1,330.56 um (views of run lane-c4-route-i)

The settings ask for a channel of 49.8 um and gaps of 48.48 um, the widest
that keep every channel and gap within 50 um once the partitions snap to the
sites (0.48 um) and rows (3.78 um).

The partitions are placed R0, in
order of instance name: ``u_lane0`` south-west, ``u_lane1`` south-east,
``u_lane2`` north-west and ``u_lane3`` north-east. The two
RM_IHPSG13_1P_512x32_c2_bm_bist and the RM_IHPSG13_1P_256x64_c2_bm_bist stand
side by side on the south edge from the west end, as MX, so that their pins
face north into the strip.

The observed lanes enter on the west edge and the reference lanes on the east
edge. APB, ``res_*``, ``irq``, scan, clocks and resets are on the south edge,
east of the SRAMs. The rows beside the east end of the SRAM row are kept free
of cells for 40 um past the keep-out (``memory_corner_keepout``), from the
core's edge up to 20 um above the SRAMs' pin edge, and the south pins start
east of that stretch, four Metal2 tracks (1.92 um) apart.

Signals route on Metal1 to TopMetal1, and TopMetal2 carries power only. The
top's grid has Metal1 rails under TopMetal1 straps and TopMetal2 straps east
to west over everything (both 2.2 um wide at a 75.6 um pitch), with the top's
supply pins on TopMetal2. A macro grid on each partition only connects the
TopMetal2 straps to the partition's TopMetal1 supply pins, and the SRAMs get
the same Metal5 macro grid as in the partition.

Floorplan check
---------------

``make lane-check`` holds the placed partition and the flow's settings to the
targets. It prints one line for each check and exits non-zero if any fails.

==============  ===========================================================
check           passes when
==============  ===========================================================
settings        the settings give 53%, 1.6:1, Metal1 to TopMetal1, supply
                pins on TopMetal1 and the pin edges above
utilization     cells and macros over the core lie between 53% less the
                reserve still unspent (17.5% of the placed cell area) and
                55%
aspect          the core is 1.6:1 within 0.05
macros          three SRAMs, inside the core, on grid, 10 um apart, R0 on
                the north edge and MX on the south edge, pins facing the
                centre
keep-outs       no cell within 10 um of an SRAM
pin-sides       every pin on its edge
scan            no plain flop left, and as many scan flops as the netlist
                had flops
layers          routing from Metal1 to TopMetal1 in the database, no pin
                above TopMetal1, supply pins on TopMetal1
==============  ===========================================================

``make top-check`` holds the placed top to its own targets, with the same
pin-sides, scan and layers checks (supply pins on TopMetal2 there).

==============  ===========================================================
check           passes when
==============  ===========================================================
settings        the channel and gap settings are at most 50 um, routing is
                Metal1 to TopMetal1 with supply pins on TopMetal2, and the
                pin edges are those above
channels        every gap between two partitions, between a partition and
                the die edge, and between the lower partitions and the
                south strip is at most 50 um
partitions      four partitions, each R0 with its ``obs_*`` pins west, its
                ``ref_*`` pins east and the rest south
macros          three SRAMs MX on the south edge, pins facing north, and the
                partitions R0, all inside the core, on grid and 10 um apart
keep-outs       no cell within 10 um of an SRAM or a partition
==============  ===========================================================

Cells fill the channels, so the strip's top edge is not read from the
placement. The check sizes the strip by the floorplan's formula, unrounded,
from the placed cells and SRAMs of the top at 53% over the core width, where
the floorplan takes the synthesized cells grown by the reserve. It measures
the channel from there to the lower partitions. On the placed top of run
top-c4-route-n it read 46.92 um above a strip of 266.8 um, where the
floorplan had planned 46.80 um above 266.94 um (``make top-check`` inside
``make signoff``).

``make flow-faults`` shows the check failing: once with a setting that routes
on Metal2 to Metal5 (``FAIL settings``), once on a database whose south
SRAM has been turned to R0 (``FAIL macros``), and once on a top whose
``u_lane1`` has been moved 20 um east (``FAIL channels``, 60.32 um), besides
the faults that stop the flow's stages (see Constraints, section Errors in
the constraints).

Placed results
--------------

Placement leaves the clocks ideal. Timing is read at the slow corner in
function mode, with the derates and uncertainty of Constraints and parasitics
estimated from placement.

=====================  ==================  ==================
figure                 partition           top
=====================  ==================  ==================
cells placed           80,181              23,182 and 4 partitions
utilization            53.4%               (not judged)
worst setup slack      -2.17 ns            +0.50 ns
total negative slack   -928 ns             0
=====================  ==================  ==================

The top in this table was timed against the partition's placed views, so its
slack leaves out paths inside the partitions. The top's stages now read the
routed views (``views_final``).

======================  ============  =========================================
stage                   partition     top
======================  ============  =========================================
synthesis               243 s         16 s
floorplan to grid       11 s          6 s
global placement        195 s         105 s
repair                  26 s          6 s
detailed placement      33 s          9 s
timing, check, views    8, 3, 27 s    2 s
======================  ============  =========================================

The partition misses its placed goal of -0.43 ns (5% of the period) by logic
depth. Its failing endpoints by module, with the worst path of each:

=========  =========  =======  ======  ================================================
module     endpoints  WNS      stages  worst path
=========  =========  =======  ======  ================================================
u_rotator  102        -2.17    69      ``u_rotator/dir10[9]`` to ``u_rotator/r_i[19]``
u_refbuf   58         -2.13    57      ``u_seq/tap_context[2]`` to ``u_refbuf/rd_addr[3]``
u_seq      173        -2.11    55      ``u_seq/tap_context[2]`` to ``nco_q[31]``
u_loops    298        -1.78    57      ``u_gain/pred_i[0]`` to ``u_loops/aided_sum_13[15]``
u_accum    523        -1.40    52      ``u_track/s13_context[2]`` to ``u_accum/hold[639]``
u_farrow   60         -1.16    45      ``u_track/s4_context[1]`` to ``g_part[1].c2_5[15]``
u_gain     30         -0.58    50      ``u_rotator/r_i[6]`` to ``u_gain/pred_i[1]``
=========  =========  =======  ======  ================================================

On every one of these paths the cells take 9.5 to 10.3 ns of the 8.1 ns
available, in chains of two- and three-input NANDs (carry and mux logic).
Buffers add 1 to 2.6 ns, most on the paths from ``u_seq/tap_context``, whose
context select fans out to every context's state under the fanout limit of 8.
The reset, budgeted at 30%, meets its recovery checks with 0.08 ns to spare.

Partition back end
------------------

After detailed placement the partition runs these stages, each a make target
with its script under ``flow/scripts``:

=================  ==============================  ==================================================
make target        script                          what it does
=================  ==============================  ==================================================
``lane-stitch``    ``scan_stitch.tcl``             16 chains stitched by location
``lane-cts``       ``clock_tree.tcl``              ports buffered, tree below the root and context
                                                   gates, the builder's delay buffers taken out,
                                                   fanout split, each branch balanced at its
                                                   driver to the mean register arrival (memories
                                                   left early), clock pins repaired to 0.30 ns,
                                                   trunk rule, setup, hold and slew repair
``lane-groute``    ``global_route.tcl``            global route, memory outputs buffered, slew
                                                   and load repair, antenna diodes
``lane-route``     ``detail_route.tcl``            filler cells, detailed route on eight threads,
                                                   up to three antenna rounds
``lane-eco``       ``extract.tcl``, ``eco.tcl``    repair on the routed database, see below
``lane-fill``      ``final.tcl``                   final database, DEF and routed timing
``lane-gds``       ``stream_gds.py``               GDS with the kit's cells and memories
=================  ==============================  ==================================================

The constraints hold clock paths to a transition of 0.4 ns
(``set_max_transition -clock_path``), but the timer applies that limit to no
pin: its own report, and so every repair, holds clock pins to the data limit
of 0.8 ns. The tree stage therefore walks every pin that a propagated clock
reaches and repairs each one over 0.30 ns at the slow corner on the placement
estimate (``repair_clock_slew`` in ``flow/scripts/post_place.tcl``), and it
stops if one is left. The margin allows for the routed wires, which read
slower than the estimate. A buffer driver is sized up to sg13g2_buf_16. A
clock gate or the port gets an sg13g2_buf_16 beside it, in front of all its
loads. An sg13g2_buf_16 driver gets one more for each 300 um square of its
loads over the target, halfway to them. What the stage repairs are the wires
from each context's clock gate, an sg13g2_slgcp_1, to the first buffers of
its branches, about 600 um away; the clock port's wire to the root buffers,
driven by the constraints' driving cell; and two leaf buffers that drive
memories on both rows. ``scripts/sdc_limits.py`` checks the final database of
each level against all three limits, in every mode and at every corner.

Routing moves slack by a few tenths of a nanosecond either way from what the
tree stage saw, so the last misses are repaired on the routed database. The
``lane-eco`` target runs two rounds, setup and hold at the slow corner and
then hold at the fast one. Each round extracts the routed wires as sign-off
does, with the capacitance scaled by 1.12 at the slow corner and 0.88 at the
fast one and each via at the technology LEF's resistance, repairs with 30 ps
to spare, legalizes the new and resized cells with every other cell locked,
routes again every net on a cell that changed, and repeats the antenna
rounds. The clock network is kept out of the repair, because clock nets
routed again by the incremental global route came out open. Its buffers,
gates and nets stay as routed, with the data nets into the gates, and the
registers and memories may take buffers in front of their data pins but may
not be resized, since a resized register's clock pin would leave its wire. Every trunk net is routed again from its
guides as well, because trunk wires read back from a saved database came out
of a second detailed route open at their pins. The round stops if any net is
left without wires. A round that finds nothing to repair saves its input unchanged. Note
that the detailed router then starts again from its first pass over the whole
partition, which takes 20 to 60 minutes, and it can move other wires, so
slack after a round is known only from the next extraction.

The setup repair sizes cells and swaps pins but inserts no buffer, since
rebuffering needs a wire estimate that the extracted database does not give.
For the same reason a net that the round changes is timed without a wire
until it is extracted again, so the round's own figure reads short: -0.047
ns against -0.301 ns at sign-off in run lane-c4-route-f. The round keeps
sg13g2_buf_1 and sg13g2_buf_2 out of its design and setup repairs, because
two sg13g2_buf_1 that an earlier round put on a fanout split cost 1.07 ns
once routed.

Two last stages take what the rounds leave. The last-paths stage
(``flow/scripts/eco_paths.tcl``) removes the weak buffers that drive a single
load on the paths within 0.05 ns, and puts an sg13g2_buf_4 beside each
``*_1`` driver on them whose loads lie more than 80 um away, since such
drivers (sg13g2_xnor2_1 at the end of ``u_rotator``'s carry chain) have no
stronger size. The clock delay stage (``flow/scripts/eco_skew.tcl``) then
puts an sg13g2_dlygate4sd1_1 ahead of the clock pins of the flops that
still end a path within 0.05 ns, where both the hold at their inputs and
the setup from their outputs keep 0.5 ns. Each leaf keeps clock pins of its
own, so no new trunk appears.

Top back end
------------

After detailed placement the top runs its own stages, each a make target with
a stage script under ``flow/tqm_top``, and then the partition's generic fill
and GDS stages:

=================  ===========================  ==================================================
make target        script                       what it does
=================  ===========================  ==================================================
``top-stitch``     ``stitch.tcl``               eight chains of the top's own flops
``top-chains``     ``check_top_chains.tcl``     traces the chains in the database
``top-steer``      ``steer.tcl``                ports buffered, connections steered round the
                                                partitions
``top-clock``      ``clock.tcl``                clock frame and the trees below it, groups and
                                                gates balanced, trunk rule, setup and hold repair
``top-diodes``     ``diodes.tcl``               antenna diodes at the partitions' pins
``top-channels``   ``channel_load.tcl``         nets through each channel against its tracks
``top-groute``     ``global_route.tcl``         global route, clock balance and repair on its
                                                parasitics, nets across partitions, antenna
                                                repair, the trunks' own global route
``top-route``      ``detail_route.tcl``         filler cells and detailed route, six threads,
                                                violations written after every pass, up to three
                                                antenna rounds
``top-eco``        ``extract.tcl`` (generic),   repair on the routed database, see below
                   ``eco.tcl``
``top-fill``       ``final.tcl`` (generic)      final database, DEF and routed timing
``top-gds``        ``stream_gds.py`` (generic)  GDS with the kit's cells and the partition's GDS
=================  ===========================  ==================================================

The observed and reference pins are lined up at the grid stage, before global
placement, beside the partition pins they feed, four Metal3 tracks (1.68 um)
apart. Lanes 0 and 2 take their
observed pins level with their partition's own (about 992 and 2,383 um up the
west edge), lanes 1 and 3 take their reference pins level with theirs on the
east edge, and the other groups sit level with the channel that leads to their
partition (H0 at 297.5 um, H1 at 1,687.8 um). Left to the pin placer, which
runs before any cell is placed, these pins spread over the whole edge and
their wires filled V0 and V2 from end to end. At two tracks apart, the 29
observed pins of lane 0 took 24 um of the edge, and the upright tracks of W
overflowed in the rows beside them at global route.

The grid stage also moves the south pins. The pin placer packs them two
tracks apart from the results memory's keep-out eastwards, and with its logic
beside the memory, 160 nets met at global route in the 22 x 12 um above the
memory's north-east corner, where Metal3 to Metal5 were full and the detailed
router could not clear its last shorts. The stage therefore keeps the rows
beside that corner free with a hard placement blockage and places the south
pins east of it, in the order the pin placer gave them, at least 1.92 um
apart.

The grid stage also lays soft placement blockages over the three vertical
channels (W, V1 and E) across both partition rows. Only the global placer
sees them, so the strip's logic stays in the strip while steering, clock,
hold and repair buffers are still legalized into the channels. Placed
freely, the results collector and the capture unit had put about 550 cells
there, drawn up to the partition pins they talk to, and global routing
overflowed at the foot of V1. W and E keep a window of 120 um
(``edge_register_window``) level with the lanes' edge pins, where the edge
registers stand.

Scan
~~~~

The top's flops form eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``.
Chains never mix ``clk`` and ``pclk``: the 95 ``pclk`` flops form one chain
and the ``clk`` flops seven. Each domain is ordered in 60 um columns, up one
column and down the next, and cut into chains of equal length. A chain that
would end on the first stage of a synchronizer (``meta`` of ``tqm_sync`` and
``tqm_reset_sync``) swaps its last two flops. The RTL's tie on each
``scan_out`` is replaced by a buffer from the last flop. ``make top-chains``
traces every chain from its ``scan_in`` through buffers and delay cells to its
``scan_out`` and fails on a chain over 400 flops, a chain with both clocks, a
chain that ends on a first stage, and a flop on no chain. ``make flow-faults``
shows it failing once on a database in which one flop of chain 0 has been
bypassed.

Clock
~~~~~

The top's clock runs on a frame of its own (``flow/tqm_top/clock_frame.tcl``),
and the tree builder builds only below it. Built over the whole die, the tree
took its branch points inside the partitions, and its buffers, legalized into
the channels, left up to 16 trunks side by side in one channel across a
partition row, where TopMetal1 holds about five at the trunk rule.

The clock stage first moves each clock gate to the middle of its registers
and sorts every clock pin of ``clk`` into a group: the south strip and H0
(``strip``), each partition's clock pin, each clock gate outside the strip,
and the other pins by band of rows and nearest channel column (``c0_b1`` is
V0 beside the lower row, ``c2_b2`` H1 near V1, and so on). Each group gets a
tap buffer (sg13g2_buf_16): at the middle of its pins, and for a partition
just outside its pin. A root buffer stands beside the ``clk`` port, and
chains of sg13g2_buf_16, one every 500 um, run from it along H0 and up the
channel columns to the taps, along H1 where a tap lies in it. Ways that run
together share their chain, so each channel carries one chain. The
partitions' ways take V1, so that V0 and V2 feed registers alone.

The tree builder then builds the strip's tree below its tap, the tree of each
clock gate of the strip, and the ``pclk`` tree, with leaves of at most 8
sinks. A group outside the strip gets a spine instead: its pins, in runs of at
most 8 and at most 150 um along the group's longer extent, each run on an
sg13g2_buf_8 at its middle, all driven by the tap's net or, through an
sg13g2_buf_16 beside it, by the gate's output. Driven by the gate alone, a
spine left its clock pins at up to 0.26 ns of slew at the slow corner. The tree
builder's own trees of those groups, up to four levels on 24 to 32 registers
spread along a channel, stood beside the chain and each other.

Every group is then raised to the latest one, a partition counting with its
pin's arrival plus the latency of its routed view (``max_clock_tree_path``,
3.12 ns at the slow corner for the partition of run lane-c4-route-i). The
stage stops on a view whose latency exceeds 4 ns, which marks an unbuilt
tree. The registers that V0 and V2 feed first take the delay that they share
at the foot of their column, in H0 and spread along it, and each group then
takes the rest ahead of its tap, in cells side by side along the rows:
sg13g2_dlygate4sd3_1 (about 0.68 ns) and sg13g2_buf_4 (about 0.19 ns). In a
narrow channel, delay cells stacked at a tap had filled TopMetal1 with short
upright trunks. The balance stops once the groups lie within 0.15 ns of each
other, and then each clock gate of the strip is balanced against the groups:
a late one is fed from one level further up its tree, and an early one gets
delay cells. Global route balances the groups and gates once more on its own
estimate.

The stage estimates clock wires with the resistance and capacitance of Metal5
and TopMetal1, where the trunks run. The platform's own clock wire has four
times the resistance of Metal4 and Metal5, and a balance made on it moved a
clock gate of ``u_edge2`` eight levels up a delay chain to a net 2 mm away,
which came out 2.6 ns early once routed.

A register in the strip's trees that stands more than 150 um from the driver
of its leaf gets a buffer of its own (sg13g2_buf_8), shared with the
registers within 60 um of it. The frame's taps and spine leaves are left as
they are, since a split made each of them a trunk beside the chain.

Every clock net above the leaves is a trunk with the rule ``clock_trunk``
(Metal5 0.4 um wide at 0.42 um spacing, TopMetal1 3.28 um at 3.28 um, and
Metal4 as Metal5), and the trunks route on Metal5 and TopMetal1 only.
Metal5 runs east to west, so every upright trunk wire takes TopMetal1, which
has about 20 tracks in a channel, three for each trunk. Global route takes
the rule off while it balances and repairs, since the incremental route of a
trunk on its rule stopped with GRT-0183, and at its end puts every trunk back
on it and routes the trunks once more alone, the other nets made special for
the while and their guides kept: among the other nets the router had routed
up to 33 trunks without the rule's width and spacing (GRT-0273). The repair
rounds after routing give the rule to every trunk that they make, such as a
clock port buffer's nets. The trunk check (``make top-trunks``) holds every
trunk to Metal5 and TopMetal1, and the partition's to Metal4 and Metal5,
through settings of its own (``trunk_check_layers``), whatever layer range
the router is given.

Channels and antennas
~~~~~~~~~~~~~~~~~~~~~

The partitions block every routing layer, and the global router keeps a
connection that it has laid straight across a partition instead of finding
the detour through the channels. The steering stage divides the die into
channel and partition columns and rows and gives each connection that no
L-shape can make through open cells a buffer at every channel crossing, and
a buffer at least every 600 um along its way (250 um on clock nets).
Junction buffers and those on horizontal legs that fall on the same spot are
spread along their channel 20 um apart, up to ten steps either side, since 40
of them on one spot left the detailed router thousands of Metal2 shorts.
Buffers on upright legs are spread the same way by five steps at most,
because ten steps reached the rows where the edge pins enter the column, and
global routing overflowed there. Signal stops are sg13g2_buf_4 and clock
stops sg13g2_buf_8.

Every connection between the strip and the upper row must pass the lower row
in one of the three vertical channels (W, V1 and E), whose upright layers are
Metal2, Metal4 and TopMetal1. Taken the shortest way, nearly all of them went
through V1, which held 247 nets across the lower row against 178 tracks. Each
net that may take any channel therefore takes the shortest one that still has
room within 70% of its tracks, counting the nets that already pass it, and
the nets choose in order of what their second-best channel would cost them.
The clock stage steers the clock nets the same way, up to the full capacity
of a channel. ``make top-channels`` reports, for each channel and partition
row, the nets at the busiest cut and the tracks of each upright layer.

The top keeps all of Metal2 and 90% of Metal3 for the global router, against
35% and 50% in the partition, because its wires run in channels between
blocked areas with few cells. The stage then repairs slew, setup and hold on
global-route parasitics, because the detours round the partitions are longer
than placement assumed, and routes the changed nets again. Slew is repaired
once more on the routes of the nets that the first repairs made, with 25% of
the limit in hand and without sg13g2_buf_1. In run top-c4-route-f, repair at
global route put an sg13g2_buf_1 on 1.4 mm of ``test_mode`` that its own
estimate held within the limit, and no later step looked at slew again.
Setup repair keeps every buffer, since removing them took out the steering
stops between two others and left one driving 3.7 mm. Each partition output
with a load more than 100 um away or a port gets an sg13g2_buf_8 just outside
the partition, a port so driven gets one more beside it, and each
partition's clock pin (113 fF) is driven by an sg13g2_buf_16 just outside
it. The connection between the two buffers of a port is steered like the
signals of the steering stage, up to the full capacity of a channel, with a
stop at least every 600 um, also along the strip. Without the stops, the
scan outputs of ``u_lane2`` ran 3.3 mm down W and along the strip, and 19 port
buffers saw 0.85 to 2.12 ns of slew at their inputs. Hold is repaired once
more after the last slew repair and its routes. A hold miss that repair leaves gets delay cells ahead of its pin. Global route keeps all of Metal3, where the floorplan's setting keeps
90%, because the rows of lane 0's observed pins overflowed there. Ahead of that
repair, each memory output with a load more than 100 um away gets an
sg13g2_buf_4 just north of its pin, since the memories allow only 64 fF on an
output and the router's detours add more wire than the estimate shows. The
stage reports the nets whose guides run more than 15 um inside a partition,
which must be none.
Its single round of antenna repair may end with congestion left, so that it
cannot loop when overflow remains.

The partition's abstract has no antenna areas. The diode stage puts an
sg13g2_antennanp outside every partition input, beside every top gate that
drives one, and beside every top gate that a partition output drives.

Detailed routing breaks the antenna ratio on more nets than global routing
left (175 against 13 in run top-c4-route-e), because the router takes other
layers than the guides. Global route therefore repairs every net within 30%
of the ratio, and the routing stage repairs antennas again on the routed
wires, up to three rounds at a margin of 15%, each taking the
fillers out for the diodes and routing the changed nets again. Note that
these rounds must run in the routing stage's own session. A detailed route
started on a saved routed database reads the routed paths of the clock
trunks, which carry rule ``clock_trunk``, at the layer's own width, and in
run top-c4-route-e such a run left 42 trunks open with no violation reported.
If you repair the routed top later and route again in a new session, expect
the same fault and check the result for open nets.

Repair after routing
~~~~~~~~~~~~~~~~~~~~

The routed wires of the top come out 20 to 50% longer than the placement
estimate on the nets between the strip and the upper partitions, since they
follow the channels, so ``top-eco`` repairs the last misses on the routed
database, as ``lane-eco`` does for the partition. It runs four rounds:
slew, load, setup and hold at the slow corner; the same with the port skew
repair; hold at the fast corner; and slew, load, setup and hold at the slow
corner again, on the wires that the fast round left. Each
round extracts the top with the partition's ``extract.tcl`` at the corner's
RC and reads those wires before the constraints, because the port budgets
follow the mean clock arrival at the registers, and taken from the estimate
they move the reference pin of a port group by some 0.05 ns.

The slow round repairs slew, load and setup by sizing alone: each driver over
a limit is sized two steps up within its family, ``repair_timing`` sizes the
setup paths with 50 ps to spare, and after each pass the extracted wires are
read again, up to four passes. Sizing keeps every net's name and pins, so a
resized net is timed on its own wire again in the next pass, where the
resizer alone would time it without wire and take the repair for done. A net
still over a limit after that whose loads lie more than 600 um from its
driver gets an sg13g2_buf_4 every 600 um along the L-shaped way to the
farthest of them (the steering's stops), and each far load takes the stop
nearest to it: the scan output enable of run top-c4-route-k ran 4.3 mm up
channel E on one buffer. Any other net still over a limit, driven by a
register or by a gate with no stronger size, gets an sg13g2_buf_8 right at
its driver, so that the net keeps its route. Hold is then repaired with 50 ps to spare, port inputs included.
Note that ``repair_design`` is not used: it places its repeaters on each net's
straight tree, which crosses the partitions, and the router cannot take such
a wire off a partition.

Registers, memories and partitions keep their size, and the clock network
stays as routed, apart from the changes that ``eco_settings.tcl`` names with
their reason: a clock pin moved onto a nearby leaf, and a buffer beside the
clock port that takes both of its loads. Every clock trunk that the round
makes takes the trunk rule. The round then legalizes the new and
resized cells with every other cell locked, routes again every net that
changed and every trunk from its guides (see Channels and antennas), and
repeats the antenna rounds, which here may also use jumpers. A net that an
earlier stage left over the antenna rule is split at the start of the next
round by an sg13g2_buf_2 halfway between its driver and the gate that breaks
the rule. The timer counts each antenna diode as a load, so a round that
repairs slew and load also lists the drivers over Liberty's fanout limit of
8: the loads beyond half the distance to the farthest move behind an
sg13g2_buf_4 halfway to them, and the net's diodes go, since each half of
the wire is shorter than the wire they guarded. The round stops if
any net is left without wires, and a round that finds nothing to repair saves
its input unchanged. Note that the clock port's buffer cost port skew in run
top-c4-route-h-eco (0.538 ns against 0.5 at the slow corner), so check it
after any change at the root.
