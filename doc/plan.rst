Plan
====

Tiber-TQM is the transmit quality monitor of a regenerative satellite payload
processor. For every active beam it compares the observed signal from the
feedback channelizer with the modulator's reference, tracks the carrier
frequency, phase and timing between the two, and accumulates error and
reference energy, from which software reads the error vector magnitude (EVM).
For one beam at a time it also captures 1,024 observed samples and measures
adjacent-channel power (ACLR). One monitor covers the processor's 24 beams.
The block is built on IHP SG13G2 at 115 MHz for a 15-year flight grade, with
about 84,000 placed cells and 15 SRAM macros.

Levels and names
----------------

=========  ============  ==========================  ===========  ============================
level      module        instances                   own cells    SRAM macros
=========  ============  ==========================  ===========  ============================
top        ``tqm_top``   1                           12,000       2 x 1P 512x32, 1 x 1P 256x64
partition  ``tqm_lane``  ``u_lane0`` to ``u_lane3``  18,000 each  3 x 2P 512x32
=========  ============  ==========================  ===========  ============================

The partition is hardened once and placed four times (4 x 18,000 + 12,000 =
84,000 cells). Each level is signed off under its module name, and the
partition is verified in place by the top's testbench through ``dut.u_lane0``.

``CONTEXTS`` (in ``tqm_pkg``) is the number of beam contexts per lane. Six are
planned and four to six are accepted. You set it at the first synthesis to the
value whose partition comes nearest 18,000 cells. If more than one value lies
within 5% of 18,000 (17,100 to 18,900 cells), take the largest, because every
context is a beam covered. Context c of lane L owns results slot 8L + c, so at
six contexts the 24 beams are slots 0-5, 8-13, 16-21 and 24-29.

Modes and clocks
----------------

=============  ============================  =========  =========  ============================
               func                          shift      capture    domain
=============  ============================  =========  =========  ============================
``test_mode``  0                             1          1
``scan_en``    0                             1          0
``clk``        8.695 ns (115 MHz)            40 ns      40 ns      everything but the APB slave
``pclk``       20 ns (50 MHz), asynchronous  40 ns      40 ns      APB slave, top only
=============  ============================  =========  =========  ============================

The SDC clocks are named ``clk`` and ``pclk`` in every mode at both levels.
The capture period is a ceiling, and an at-speed capture is allowed. In shift
the tester pulses both clocks together. In capture it pulses one domain per
pattern, and the pattern generator masks the flops that take data across the
crossing, since the two clock trees reach the crossing about 6.5 ns apart.

Resets
------

``rst_n`` resets the core and ``presetn`` the APB slave. Both are active low,
asserted asynchronously and released through reset synchronizers in
``tqm_top``, and the partitions receive the synchronized core reset. Either
reset can be asserted alone at any time, and while a domain is in reset no
port behind it accepts a transfer. In test mode a mux after each synchronizer
passes the raw pin instead, so that scan shift never resets a chain, and the
partitions take their ``rst_n`` after that mux. The minimum lengths and the
effect of each reset are given in Interface, section Clocks and resets.

Lane datapath
-------------

Each partition serves one lane with these units, in build order:

#. Beam sequencer and context state, fed by a link of at most one sample a
   cycle, tagged with the context and marked (``sof``) at each 1 ms subframe.
#. Reference buffer, a 256-sample circular window per context in SRAM c mod 3,
   half c div 3. Port A writes and port B reads, and a guard keeps the read
   off the write address because the macro has no collision logic.
#. Farrow resampler, piecewise-parabolic with four taps.
#. Rotator, a 32-bit NCO per context, a quadrant pre-rotation and twelve
   shift-and-add CORDIC iterations.
#. Tracking loops, sign-data detectors feeding per-beam PI loops in which the
   frequency estimate aids the timing rate (60 kHz is 30 ppm at 2 GHz).
#. EVM accumulators over 2^k samples (k from 8 to 20), whose record goes into
   a per-context hold register and on to the top while the next window runs.

Observed sample n is matched with reference index n/2 - delay + tracked
offset. Both counts start at a marked sample whatever the enable cycle, so
the alignment does not depend on the burst pattern. The reference position
moves by at most one sample per observed sample, so a four-tap cache per
context needs at most one SRAM read per sample. A sample that lacks its four
taps, as after an enable or a delay change, is a window error and is not
used.

At six contexts a lane sustains 6 x 15.36 = 92.16 Msps, which is 0.80 samples
per cycle at 115 MHz. Bursts of one sample a cycle are legal, also for one
beam, so every accumulator that advances once per sample (NCO phase, reference
position) is a read-modify-write inside one stage.

The rotation grows the magnitude by the product of 1/cos(atan 2^-i) for i = 0
to 11. "Modelling a neuron using a custom math library sfloat24 –
implementation of a sigmoid function on a FPGA device", section 2, gives the
12-iteration constant as 0.6075. Evaluated exactly, the product of the cosines
is 0.607253 and the growth 1.646760. This specification uses 0.6073, folded
into the programmed beam gain, and the rotator carries two guard bits for the
growth. The ``GAIN`` reset value 0x9B78 (0.60730) lies three LSBs above the
exact 0x9B75, a gain error of 5 x 10^-5.

An observed sample at the partition's input register must have written its
update of the beam's loop state within 13 cycles. The RTL holds this bound
and asserts it on every sample. The split below is indicative.

=======  ====================================  ======
stage    work                                  cycles
=======  ====================================  ======
S1       context state read, tap select        1
S2-S3    tap fetch from the reference SRAM     2
S4-S6    tap cache update, Farrow              3
S7-S10   rotation, three iterations a stage    4
S11      gain and error                        1
S12      detectors and PI increments           1
S13      loop state and accumulator write      1
=======  ====================================  ======

The context state follows four rules:

* Every field has exactly one writer stage.
* A write at edge t is seen by reads from edge t + 1 on, with no bypass.
* Each field is read at the stage that uses it, and the context number travels
  down the pipeline. The multiply and rotation stages hold no state mux,
  because the six-way mux would otherwise fan out across the datapath.
* One beam's samples can be closer than 13 cycles, so a loop update reaches a
  later sample according to their arrival cycles. The reference model is
  therefore cycle-timed at the state interface and bit-exact with the RTL.

Lane datapath specifies the fields, stages and arithmetic, and gives the EVM
floor that the Farrow parameter leaves in section Interpolation floor.

Top
---

Lane distribution
   Every top input is registered by a top flop near its pin and goes on to
   its partition with no logic between. Partition ports other than clock,
   reset and test controls start or end at a flop inside the partition, so
   each path between the levels is flop, wire, flop.

APB slave and crossing
   The APB3 slave runs on ``pclk`` and the registers on ``clk``. One
   request/acknowledge handshake crosses each way through 2-flop
   synchronizers, and ``apb_pready`` stays low while it runs. A request that
   either reset cuts is never performed twice, nor after that reset ends.

Register file
   Global registers sit in the top. Per-beam settings live in the partitions
   behind each partition's configuration port (``cfg_*``). When each setting
   takes effect is given in Interface, section Lane registers, and the order
   of requests that meet in Interface, section Where requests meet.

Results
   Records arrive on the credit-based ``rsp_*`` links and enter the results
   SRAM one word a cycle, each also driven on ``res_*``. At k = 8 a beam ends
   a window every 256 / 15.36 Msps = 16.7 us (1,917 cycles), so 24 records
   of six words keep the write port about 7.5% busy.

Capture and ACLR
   An APB command arms a capture of the next 1,024 samples of one beam into
   the two 512x32 SRAMs. The ACLR engine reads them back through fixed FIR
   band filters (in-channel, adjacent at -5 and +5 MHz) and one shared complex
   multiply-accumulate, and reports three energies. A capture ends early,
   without a measurement, on a cancel, after 1,024 cycles without a sample
   of its beam, or when its context is disabled, so a beam that goes dark
   neither holds the capture nor joins two transmissions.

Memories
--------

=================================  =====  ==========  =================  ===============
macro                              count  where       use                ports
=================================  =====  ==========  =================  ===============
RM_IHPSG13_2P_512x32_c2_bm_bist    12     3 per lane  reference windows  A write, B read
RM_IHPSG13_1P_512x32_c2_bm_bist    2      top         capture buffer     single
RM_IHPSG13_1P_256x64_c2_bm_bist    1      top         per-beam results   single
=================================  =====  ==========  =================  ===============

Every macro sits behind a wrapper that ties ``A_DLY`` and ``B_DLY`` to 1 and
``BM`` high, ties the BIST inputs inactive, and holds ``MEN`` low while its
port is idle.

At the slow corner the rising clock-to-output, derated late by 1.1235, leaves
this much of the 8.695 ns period after the 0.25 ns setup uncertainty:

==========  ============  ========  =======
macro       clock-to-out  x 1.1235  left
==========  ============  ========  =======
2P 512x32   6.62 ns       7.44 ns   1.01 ns
1P 512x32   6.45 ns       7.25 ns   1.20 ns
1P 256x64   5.22 ns       5.86 ns   2.58 ns
==========  ============  ========  =======

Once the receiving flop's setup and the clock path not shared with the macro
are taken off, the reference read keeps only 0.55 to 0.7 ns for its wire.
Every ``DOUT`` must therefore go straight into a flop placed at the macro's
pins and clocked from the macro's own leaf branch, with no logic or mux in
between.

Input hold is 1.04 to 1.14 ns at the slow corner for clock slews up to 0.4 ns.
A launching flop (about 0.4 ns) and one delay cell (sg13g2_dlygate4sd3_1,
about 0.6 ns) stay below that plus the 50 ps hold uncertainty, so every live
input needs about two delay cells. With about 44 live inputs on a write port
and 11 on a read port, plan for about 330 delay cells per partition.

Clock gating and idle power
---------------------------

Beam hopping leaves most beams dark for most of an orbit, so in idle (every
context disabled, clocks running) standard-cell power is at most 15% of full
load.

Each partition keeps a small ungated part: the configuration decode, the
context enables, the valid, tag and ``sof`` bits of both links, the drop
counters, the ``busy`` output flop, and the ``rsp_credit`` input flop with
the credit counter. The data of the reference and configuration links, and
the copies of the observed beam's decode that read the wide context fields,
load through gates of their own at the clock pin, because a sample or an
access can arrive while the root gate is shut. The configuration data gate
opens on the link's valid. The two sample gates open on their link's valid
only while a context is enabled or an access arrives, since a sample for a
disabled context is only counted as a drop.
Everything else sits behind a root clock gate at the clock pin, open
(``busy`` = 1) while any context is enabled, the pipeline holds a sample, a
configuration access is pending, or a result word waits or is still on
``rsp_*``. A setting written before the enable is therefore kept, no output
freezes, and credits that return while the gate is shut are still counted.
Each context's state and settings have their own gate, which a write to them
also opens.

In the top, the lane edge data registers load only on valid and the register
file only on a write, through clock gates, and the capture and ACLR logic is
gated. The gate cell is sg13g2_slgcp_1, a dont_use cell that the wrapper
instantiates, with its test enable driven by ``test_mode`` or ``scan_en``.
The idle power left is in the ungated registers' clock pins and leaf nets and
in the top's clock tree. You measure both and keep them small.

Test and scan
-------------

Scan replaces every flop. A chain holds at most 400 flops, never crosses a
clock domain and never ends on the first stage of a synchronizer. The
partition declares ``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en`` and
``test_mode`` in its RTL, tied off until insertion, so that its LEF and RTL
agree. Sixteen chains hold up to 6,400 flops. The top has eight chains of its
own (up to 3,200 flops) and brings every chain out on its own pins, which
makes 4 x 16 + 8 = 72 scan inputs and 72 scan outputs. At 25 MHz a full
chain shifts in 16 us.

Note that the context fields of Lane datapath come to about 1,170 bits per
context (385 in the record hold register), so at six contexts they alone take
about 7,000 flops, more than sixteen chains hold. The first synthesis must
settle this before the partition's LEF is fixed.

Floorplan and clocking
----------------------

The top is a 2 x 2 array of partitions above a south strip that holds the
top's own logic and its three SRAMs.

::

                         north
        +-----------------------------------------+
     W  |  V0 [ u_lane2 ]  V1  [ u_lane3 ]  V2    |  E
    obs |------------------ H1 -------------------| ref
        |  V0 [ u_lane0 ]  V1  [ u_lane1 ]  V2    |
        |------------------ H0 -------------------|
        |  south strip: APB slave, register file, |
        |  results, capture, ACLR, three SRAMs    |
        +-----------------------------------------+
           south: APB, res, irq, scan, clocks, resets

Every partition is placed R0, observed pins west and reference pins east.
The channels, and every gap between a partition and the die edge, are at most
50 um wide. The observed edge registers sit in V0 and the reference ones in
V2. Lanes 0 and 2 take observed samples straight from V0, lane 1 through H0
and V1, lane 3 through H1 and V1, and the reference lanes mirror this from V2.
The upper partitions reach the south strip through V0, V1 and V2. A
partition's south side carries 120 signals (3 of clock, reset and ``busy``,
41 of ``cfg_*``, 42 of ``rsp_*`` and its credit, 34 of scan).

The partition is a rectangle of about 1.6:1, wider than tall, at 53%
utilization (cells and macros over the core area, routed, without fill). Its
SRAMs take 3 x 685.49 x 219.77 um = 0.45 mm² and its cells about 0.41 mm²
after scan. At 53% the 0.86 mm² needs 1.63 mm², about 1,610 x 1,010 um at
1.6:1, and the outline of about 1,650 x 1,030 um (1.70 mm²) keeps about
0.04 mm² for the clock tree and repair. Once the first synthesis is in, you
size the outline from its cell area plus 15 to 20% for the tree and repair.

Two reference SRAMs lie on the partition's north edge (R0, pins facing south)
and one on the south edge at the east end (MX, pins facing north), so every
macro pin faces the central band, about 590 um high. The sequencer and context
state sit west of centre, the Farrow, rotator and loops run west to east along
the band, and the reference write path enters from the east.

The top is 2 x 1,650 + 3 x 50 = 3,450 um wide. The south strip holds the
top's 12,000 cells (about 0.27 mm² at the partition's cell density) and its
SRAMs (2 x 416.64 x 191.34 um + 784.48 x 118.78 um = 0.25 mm²), which at 53%
fill about 285 um of the full width. With the strip at 300 um, its SRAMs along
the south edge with pins facing north, the top is 50 + 2 x 1,030 + 50 + 50 +
300 = 2,510 um high (north gap, two rows, H1, H0, strip), about
3,450 x 2,510 um (8.7 mm²).

Partitions route on Metal1 to TopMetal1, with the power grid on Metal5
(horizontal straps across the SRAMs' Metal4 supply pins) and TopMetal1
(vertical) and the supply pins on TopMetal1. The top routes signals on Metal1
to TopMetal1 and adds TopMetal2 for power only, joining the partitions'
TopMetal1 pins. Clock trunks (every clock net above the leaf level) use a
non-default rule of double width and double spacing, on Metal4 and Metal5 in
a partition and on Metal5 and TopMetal1 at the top. The SRAMs block Metal1 to
Metal4, so a partition's trunks stay in the central band, where the Metal5
strap pitch leaves them room.

Budgets
-------

Timing closes at the slow corner (1.08 V, 125 C) with cell delays derated
late by 1.05 x 1.07 = 1.1235 (5% OCV and 7% end of life) and early by 0.95,
and net delays by 1.05 and 0.95. The fast and typical corners carry the 5%
OCV alone. Hold is checked aged at the slow corner and fresh at the fast one.
Maximum transition is 0.8 ns on data nets and 0.4 ns on clock nets, against
hot-carrier wear. The grade set-up script applies all of this by corner, and
every SDC sources it. Setup uncertainty is 250 ps on ``clk`` and 600 ps on
``pclk``, and hold uncertainty 50 ps on both.

Port budgets hold in function mode, measured from the mean clock arrival at
the port registers. Minimum delays are 0, inputs are driven by sg13g2_buf_2
and outputs loaded with 25 fF.

=================  =====  ==============  ========================
ports              clock  external delay  left after uncertainty
=================  =====  ==============  ========================
``obs*`` in        clk    3.75 ns         4.70 ns
``ref*`` in        clk    3.3 ns          5.15 ns
``apb_*`` in, out  pclk   8 ns            11.4 ns
``res_*``, irq     clk    4.2 ns          4.25 ns
=================  =====  ==============  ========================

Crossings and asynchronous inputs are bounded by a ``set_max_delay`` of at
most 8.695 ns. The scan ports' shift-mode budgets are given in Constraints.

Static IR drop is at most 3% per rail, shared as 1.5% inside the partition
(pins to cells) and 1.5% at the top (sources to partition pins and top
cells), because the drops of the two levels add. At 1.08 V each share is
16 mV. The top's sources model the chip's feed points on TopMetal2 at their
own pitch, never one per strap.

The locked cell ceilings are twice the estimates, 36,000 and 24,000.

Verification and figures
------------------------

The self-checking testbench is written from the specification and compares
every record bit-exactly with the cycle-timed model. Each run is short enough
for mutation testing in CI.

==================  ==================================  ====================
run                 stimulus                            checked
==================  ==================================  ====================
``test=workload``   all contexts 2% above rate, bursts  every record word,
                    of one a cycle, k = 8               both figures
``test=idle``       all contexts off, samples offered,  drop count, no hang
                    idle reads and disable cycles
``test=align``      enables across a burst pattern,     lock and delay
                    drift across the count wrap
``test=gating``     settings from idle, last context    settings kept, no
                    off with a record pending           frozen word
``test=refill``     enable, delay change, re-entry      window errors
``test=apb``        record read across its rewrite,     latched half, order,
                    word 5 first, at every offset       ``seq`` check
``test=fullscale``  full-scale reference at 45 degrees  no rotator wrap
``test=capture``    capture, ACLR, reads while busy,    energies, errors,
                    cancel, dark beam, disable          early end status
``test=resets``     each reset alone and together, in   Interface, section
                    mid-traffic, random states, seeds   Clocks and resets
==================  ==================================  ====================

The workload's offer of five samples in six cycles is 95.83 Msps per lane, or
15.97 Msps per context at six contexts, 4% above the rate. An offer of exactly
15.36 Msps could at best tie, since 20,000 cycles of 8.695 ns carry 16,026
samples, 15.359 Msps per context. ``lane_msps`` is the lowest lane's rate of
samples processed without loss over a whole number of cycles. The locked goals
need ``lane_msps`` / ``contexts`` >= 15.36 and 4 <= ``contexts`` <= 6.

The idle ratio is the standard-cell power of ``test=idle`` over that of
``test=workload``, both from their activity at the typical corner, and must
not exceed 15%.

The project's own scripts measure what sign-off does not: utilization,
aspect ratio and channel widths, clock trunk layers and widths on the routed
databases, scan chain lengths and a shift simulation, a four-state reset
simulation, flat timing across the hierarchy, clock skew and insertion delay,
and the idle ratio.
