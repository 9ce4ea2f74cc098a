Verification
============

Testbench
---------

``tqm_tb`` (``tb/tqm_tb.sv``) is the self-checking testbench of ``tqm_top``.
It instantiates the design once as ``dut``, drives and observes its ports
only, and compares every record word on ``res_*`` bit-exactly with the lane
reference model. Each run reads one case from ``tests/cases/`` with
``$readmemh``, drives the lane links cycle by cycle from the case's schedule,
plays the case's program of APB accesses, resets and checks, and ends with
``BENCH PASS`` or ``BENCH FAIL`` on its last line.

``clk`` runs at the period given by ``+period_ns`` and ``pclk`` at 20 ns with
a phase of 7.071 ns, so the crossings see every alignment of the two clocks.
Inputs change 1 ns after the clock edge, and ``res_*`` and ``irq`` are
sampled at the falling edge of ``clk``, where ``scan_out`` must also be low
in every cycle. A watchdog ends a run 60,000 cycles after the last scheduled
event.

Running it
~~~~~~~~~~

The sign-off tool builds the testbench with Verilator and runs it from the
repository root once for each entry of ``bench.plusargs`` in
``design.json``:

.. code-block:: sh

   signoff run signoff/tqm_top.toml --only bench

.. list-table:: Runs
   :header-rows: 1

   * - plusargs
     - stimulus
     - checked
   * - ``+test=workload``
     - every beam of every lane at five samples in six cycles per lane, in
       bursts of one
       a cycle, k = 8; the beams of a lane start a few cycles apart and take
       each link in a new order at every turn, and the four lanes run the
       same pattern, so they end their windows together; random ``AID`` on
       every other beam; lane register reads while the records flow
     - every record word, the lane reads, ``DROPS`` = 0, ``RES_NEW``,
       ``IRQ_STATUS``, both figures
   * - ``+test=idle``
     - every context disabled, settings written, random tags on both links of
       every lane for 3,000 cycles, then 400 cycles of reference samples
       alone and 400 of observed samples alone; then ten reads of every lane
       with gaps in which the root gates close, and six rounds in which a
       context of lane 1 (0 to 3 in turn) is enabled for one window, with its
       reference in back-to-back pairs, and disabled as its record forms,
       while a beam on each other lane ends its window in the same cycle;
       then every context of every lane disabled and 4,000 cycles without a
       sample, an access or a record (the quiet window)
     - ``DROPS`` exact, no record and ``irq`` low in the first part; every
       read answered, the record of each round still sending when its
       disable has completed, and all 24 records; every ``CTRL`` reading 0
       before the quiet window, and no record and ``irq`` low in it
   * - ``+test=align +seed=1``, ``+seed=2``
     - one beam on eight contexts of four lanes, in bursts of four samples in
       sixteen cycles, each enabled at another point of the pattern before
       the marks; seed 2 then adds two beams at one observed sample a cycle
       whose delay drifts by +30 and -30 ppm, with ``RATE0`` and ``FREQ0``
       preset, for 139,288 observed samples, so that both counts run from
       the marks through their wraps without a force; seed 1 then adds a
       beam that pulls in from 3 rad and 0.8 samples off at 18 dB back-off
       (waveform seed 156, ``DELAY`` 6, ``LOOP`` 0x11080800, 40 windows at
       the loop study's rates), and a beam whose observed and reference
       marks meet in one cycle every subframe, enabled twice, and four
       short beams on lanes 2 and 3 with both marks in one cycle on
       contexts 0, 1 and 3, or an observed mark met by another context's
       reference mark or ahead of its own
     - identical records (lock, EVM and tracked delay) on all eight, ``CTRL``
       state; for seed 2 every record of the drifting beams while the
       observed count passes 2^17 and the reference count 2^16; for seed 1
       every record of the two added beams, which the generator checks
       against the rules of Lane datapath (below 4 % after 1,792 samples,
       each count started at the first mark)
   * - ``+test=gating``
     - a beam set up with k = 9 while every lane is idle, then enabled;
       lane 1's only context disabled right after its window ends while
       lanes 2 and 3 send a record from every context; then idle samples on
       lane 1; out-of-range tags on lane 0; then context 1 of every lane
       alone for thirteen windows, each window's record followed by one lone
       observed sample and a disable started 10 to 15 cycles ahead of it
       (one cycle more per attempt), and at least 40 cycles later an enable
       with no other write
     - the records reflect the settings, the pending record arrives,
       ``DROPS`` exact on every lane; every record after such an enable,
       which the lone sample must not reach
   * - ``+test=refill``
     - an enable in mid-traffic, coarse delay steps of +3 and -2 in mid
       window, a delay of 250 for one window, and a reference outage of 320
       cycles with catch-up; on each lane a second beam with a delay of 20 to
       23 and only six reference samples before its mark, whose ``AID``,
       ``GAIN``, ``LOOP`` and ``WINDOW`` change in mid window (contexts 0, 2,
       2 and 2 of lanes 0 to 3); lane 3's first beam (context 3) has its
       ``AID`` changed in the middle of its third window
     - every record, including the window errors of the filling window
   * - ``+test=apb``
     - unique values written to four registers of every other context of
       every lane, then every register but ``CTRL`` of those fourteen
       contexts written with a random value and then with its complement,
       then two beams whose records are read through the results window;
       then a third beam with a record every 320 cycles, read 62 times last
       word first, each read started one cycle later against its update
     - register map and errors, lane window, reset values, unlisted lane
       registers reading 0, every value read
       back (so every register bit is seen at 0 and at 1), interrupts,
       ``RES_NEW``, both halves of every word, the high-half latch across a
       rewrite and the sequence count in words 0 and 5; for the reversed
       reads, see below
   * - ``+test=fullscale``
     - a reference on the diagonals at full scale (magnitude 46,341) on four
       lanes with frequency offsets of up to 60 kHz, one lane's gain at
       0xFFFF
     - every record word
   * - ``+test=capture``
     - captures of slot 17: one cancelled, an arm and a cancel in one write,
       one whose beam goes dark after 600 samples, a clean one armed in a
       pause of the beam with a gap of 1,010 cycles in it, lane writes and an
       ignored arm while it runs and its last 100 samples at one a cycle with
       a capture read waiting through them, and one ended by a write that
       disables the captured context
     - ``CAP_STATUS`` sequence with bit 3 and ``IRQ_STATUS`` bit 1 (and
       ``irq``) after each early end, no ACLR after a cancel, the time-out
       neither before 824 cycles nor after 1,400, the samples stored before
       the time-out, no end on the gap or on writes that keep the captured
       context enabled, ``apb_pslverr`` on capture reads while ACLR runs, the
       three energies against the ACLR model, samples from both capture
       SRAMs
   * - ``+test=resets +seed=1``, ``+seed=2``, ``+seed=3``
     - random settings and traffic, then each reset alone in mid-traffic
       cutting a write, the core reset held during accesses, both resets
       together at 200 ns from a second random state, a beam on context 2 of
       lane 0 into a core reset and a second one after it with only the
       enable written, a core reset released
       with one dropped sample per cycle on lane 1, 2 or 3 (by seed), and one
       reset swept over every ``pclk`` edge of a write (seed 1 ``rst_n``,
       seed 2 ``presetn`` and a ``DROPS`` clear, seed 3 both)
     - the rules of Interface, section Clocks and resets, listed below

After a reset the resets runs check that:

* the access that starts at the first ``pclk`` edge after the release
  completes, with ``apb_pslverr`` = 1 and no effect allowed only after
  ``rst_n``;
* an access while ``rst_n`` is low completes with ``apb_pslverr`` = 1 and no
  effect;
* after ``rst_n`` every context is disabled, ``DROPS`` is 0 and every
  register written before reads its reset value, ``IRQ_ENABLE`` included;
* a context that was tracking when ``rst_n`` fell and is then enabled with
  no other write forms its first record from the reset values of every
  field, because a write to a disabled context would clear the loop fields
  anyway and hide a field that the reset missed;
* after ``presetn`` alone every setting written before reads back unchanged,
  and the records go on as if nothing happened;
* a write cut by a reset is never performed after the release. After
  ``rst_n`` the register reads its reset value, after ``presetn`` it reads
  the old or the new value, and a later write to it is never overwritten.
  In the ``DROPS`` sweep one sample is dropped every cycle and the reset is
  held for 1 us, so the count read after the release shows when the cut
  clear took place;
* the core leaves reset exactly two ``clk`` edges after ``rst_n`` rises.
  ``rst_n`` is held for 26 cycles and released 2 ns after a rising edge
  while a sample with tag 7 arrives on one lane in every cycle. The 40
  samples driven after the release meet the second to the 41st edge after
  it, and ``DROPS`` must count exactly 39 of them, because the sample at the
  second synchronizer edge still meets the reset.

Software reads a record last word first and word 0 last, and accepts it only
if the sequence counts of the two agree (Interface, section Results). The
``apb`` run reads one slot that way in 62 windows. In the first 30 the read
starts from 16 cycles before to 13 cycles after the record's model cycle, so
that the read of word 5 meets every word of the update. In the other 32 the
start moves so that the read of word 0 ends from 6 to 37 cycles after it,
and the read of word 0 meets every word. The first offsets hold at
8.695 ns and scale with the clock, and the second follow the length of the
reversed read before. Every word read must be that word of some record of
the model, an accepted record must equal one record of the model, and
each sweep must show at least three accepted and three rejected reads, or it
did not meet the update. At 8.695 ns the first sweep accepts 9 and rejects
21, the second accepts 13 and rejects 19, and no torn record is accepted.

The figures go into the run's output as ``FIGURE lane_msps`` (the lowest
lane's offered rate over a whole number of six-cycle patterns, in Msps at the
run's clock) and ``FIGURE contexts`` (from lane 0's ``INFO`` register). The
workload's records and ``DROPS`` = 0 show that every offered sample was
processed.

The ``idle`` run ends in a quiet window, over which idle power is measured.
After its last check the run disables every context of every lane, reads
every ``CTRL`` back as 0, and waits 64 cycles for the lanes to settle. It then
prints ``FIGURE idle_from_ns``, drives no sample and no access for 4,000
cycles, prints ``FIGURE idle_to_ns`` and ends. The disables are needed
because the rounds leave context 2 of lanes 0, 2 and 3 enabled until the end
of the case, which holds those lanes' root gates open.

Partition bench
~~~~~~~~~~~~~~~

The partition is tested where it stands, by all twelve runs of ``tqm_tb``
around it (``designs/tqm_lane.json``). Its ``busy`` port and its response link
are not visible at the top's ports, so ``tqm_lane_tb``
(``tb/tqm_lane_tb.sv``) drives one ``tqm_lane`` at its own ports as an extra
bench of the partition (``signoff/tqm_lane.toml``, run ``+test=busy``). It
has no model. It returns each credit nine cycles after its word, judges
``busy`` in every cycle and compares records of two runs on the same
samples where the specification says they must be equal.

.. list-table:: Partition bench checks
   :header-rows: 1

   * - step
     - checked
   * - always
     - ``busy`` low once nothing is enabled, accessed, accepted or sent for
       24 cycles, high while a context is enabled, while a record is between
       its first and last half and whenever ``rsp_valid`` is high; never more
       than four words ahead of the credits; record halves in order and one
       sequence count in words 0 and 5
   * - 700 samples of every tag with every context disabled
     - ``DROPS`` exact while ``busy`` stays low
   * - ten reads with the gate shutting between them
     - every read answered
   * - six rounds of enable, one window and a disable as the record forms
     - every record sent after its disable
   * - on every context, four windows, again with the credits stopped after
       four halves of a record, and again after eleven
     - with the credits stopped exactly one record lost, ``overrun`` set in
       the next, the other records equal to those of the free run
   * - an observed mark before the reference mark, then both marks
     - ``CTRL`` state 1, 1, 2, 3 and 0 after the disable
   * - on every context, five settings written in the middle of the first
       window, and on the same samples written between the windows
     - equal records, windows of k = 8 and 9
   * - a record stopped after four halves on context 0, the context
       disabled, enabled again and given both marks and 64 samples before
       the credits return
     - the record equal to the first one of the free run on context 0
   * - ``rst_n`` falling between two clock edges
     - ``busy`` and every ``rsp_*`` output low 1 ns later
   * - context 2 run without a disable into that reset, then enabled with no
       other write
     - its first record equal to the first one of the free run on context 2

Cases
~~~~~

``model/gen_cases.py`` writes every case from the lane model
(``model/lane.py``), the test waveforms (``model/waveform.py``) and the ACLR
model (``model/aclr.py``). Run it after any change of these:

.. code-block:: sh

   python3 model/gen_cases.py            # all runs
   python3 model/gen_cases.py apb        # one run

It reads ``CONTEXTS`` from ``rtl/tqm_pkg.sv`` and the loop settings from the
model's loop study. Each case is a folder of text files, each starting with
a line that names the command.

.. list-table:: Case files
   :header-rows: 1

   * - file
     - line
     - contents
   * - ``prog.hex``
     - 160 bits
     - deadline, start cycle, operation, argument, address, data, mask; line 0
       holds the schedule's first cycle and length and the record count
   * - ``sched.hex``
     - 48 bits
     - one line per cycle, 12 bits per lane: observed valid and tag (3..0),
       reference valid and tag (7..4), observed mark (8), reference mark (9)
   * - ``events.hex``
     - 64 bits
     - cycle, link and slot, table index: where a stream continues in its
       table
   * - ``obs.hex``, ``ref.hex``
     - 24, 32 bits
     - sample tables, ``{q, i}``
   * - ``records.hex``
     - 64 bits
     - per record a header (slot, model cycle) and its six words

The model is stepped once per schedule cycle. Both links pass one edge
register in the top, so their relative timing at the lane is that of the
schedule. An APB access reaches a lane after a crossing of uncertain length.
Every access that matters to the model therefore has a window. It opens 8
cycles after the start of a timed access (the crossing of Top, section APB
slave and crossing, takes longer) or 20 cycles after the window of the
access before, because an access lasts at least ten ``pclk`` cycles. It
closes at a deadline by which the testbench must have seen the access
complete, and a late access fails the run. The generator runs the model
twice, with every write landing at the start of its window and at its
deadline, and refuses a case whose records or read values differ between the
two. Mid-run changes are placed far from window
starts, and the traffic stops around each release of ``rst_n``. Records are
compared by slot and sequence, never by arrival cycle.

Not checked
~~~~~~~~~~~

* Scan and test mode: ``test_mode`` and ``scan_en`` stay low.
* ``overrun`` set at the top: the results path drains a record long before
  the next window of its context ends. The partition bench sets it by
  holding the credits.
* Record words of a slot that has no record yet, and words 6 and 7, which
  read undefined data.
* The exact cycle of a lane register write, beyond its window.
* Windows longer than k = 11, and the ``sof`` of a later subframe.
* Clock gating as power: the partition bench checks ``busy``, which
  follows the root gate's enable one cycle later, but no bench sees the
  context gates or the top's gates. ``tqm_tb`` can't see a lane's root
  gate either. The sign-off rules do not let a bench reach inside ``dut``,
  and ``tqm_tb`` also runs on gate netlists (the sign-off gate simulation,
  and the idle ratio script with ``u_lane0`` as gates), where a name inside
  the lane need not resolve. Idle power is measured by the idle ratio
  script over the quiet window of the ``idle`` run, and its planted fault
  holds the root gate open.

Results
~~~~~~~

On the RTL of this revision (``CONTEXTS`` = 4), built by the sign-off tool
with all twelve runs, every run passes with its records bit-exact, and the
bench step of ``signoff run ... --only lock,design,bench`` takes 46 s with
the build. The runs print ``FIGURE lane_msps 95.84`` and ``FIGURE contexts
4``, which is 23.96 Msps per context. Before the S2 term was added (see
Sample frozen at S2 below), eleven runs passed and also passed at clock
periods of 8 and 12.5 ns, and the ``gating`` run failed at all three. The
partition bench passes in about 26,500 cycles, also at 8 and 12.5 ns.

.. list-table::
   :header-rows: 1

   * - run
     - ``clk`` cycles
     - result
   * - ``workload``
     - 13,000
     - pass, 96 records
   * - ``idle``
     - 21,700
     - pass, 40 reads across closed gates, 24 records, lane 1's record still
       sending at least 9 cycles after each disable has completed, quiet
       window from 154,054 to 188,834 ns
   * - ``align``, seed 1
     - 83,976
     - pass, 24 identical records and 141 in all (commit 330d255)
   * - ``align``, seed 2
     - 146,700
     - pass, 24 identical records, 136 records of the drifting beams, whose
       tracked delay moves from 2.52 to 4.58 and from 6.63 to 4.57 samples
   * - ``gating``
     - 20,600
     - pass since the S2 term was added to the root enable; before it, the
       first record after an enable on lanes 0 to 3 carried a sample frozen
       at S2 by the disable before it
   * - ``refill``
     - 6,400
     - pass, 52 records
   * - ``apb``
     - 54,000
     - pass, 82 records, reversed reads 22 accepted and 40 rejected
   * - ``fullscale``
     - 3,900
     - pass, 16 records
   * - ``capture``
     - 33,500
     - pass, 61 records, three early ends, of which 17,679 cycles are the
       ACLR measurement
   * - ``resets``, seeds 1 to 3
     - 13,700, 15,800 and 14,000
     - pass, 6 records each, 39 of 40 samples counted after each timed
       release

Each new check was seen to fail on a copy of the RTL with one fault, built by
hand outside the repository:

.. list-table::
   :header-rows: 1

   * - fault
     - fails
   * - credit flop and counter of the sender behind the root gate
     - ``idle`` (the second read of each lane never completes), the
       partition bench
   * - position formed from 16 bits of the observed count
     - ``align`` seed 2, at record 32 of the drifting beams
   * - the capture of the previous revision, without cancel, time-out or
       abort
     - ``capture``, at the first cancel
   * - sender's ``busy`` with its pending term stuck high
     - partition bench, 25 cycles after reset
   * - record keep without the pending record, the record release
       inverted
     - partition bench, at the held credits
   * - the copy of the settings of context 2 stuck on, the reference mark
       ignored, ``busy`` never reset
     - partition bench
   * - the rounding bit of the frequency step left out of the aiding product
     - ``idle``, at lane 1's first record
   * - the write address of a reference sample that follows one of its own
       context off by 32
     - ``idle``, ``refill``
   * - ``overrun`` of context 3 never set
     - partition bench
   * - a ``CTRL`` write of 0 ignored by an enabled context 2
     - ``idle``, at the ``CTRL`` read of context 2 of every lane before the
       quiet window

Sample frozen at S2
~~~~~~~~~~~~~~~~~~~

The ``gating`` run fails on this RTL, and the failure is the design's. A
lane's root gate is held open by the enables, a pending access, R1, S1
(``s1_busy``), S3 to S13 (``track_busy``), S14 and the sender, but no term
covers S2. When a disable lands in the cycle in which a lone live sample is
at S1, with S2 to S12 empty and no record pending, the sample moves to S2 at
the next edge and the gate shuts behind it. It then stays in S2 until the
lane sees its next enable or access. The Lane datapath chapter (section
Pipeline and context state) lets samples in flight write again only if
their context is enabled before they leave the pipeline, which 16 cycles of
disable rule out. Here the sample waits through 40 cycles or more, and the
enable that follows carries it through S3 to S13 into the new run of its
context, where it counts as a window error or moves the loops. The first
record after that enable then differs from the model in every word (for
example ``werr`` 6 where the model gives 4). A register access to the lane
in between lets the sample leave without effect.

The run cannot place a disable on an exact lane cycle, because the crossing
decides where it lands, so every lane takes six leads of the disable over
its lone sample, twice. At 8.695 ns the disable meets the sample 1, 2, 2 and
4 times on lanes 0 to 3 (1, 1, 2, 1 at 8 ns and 2, 1, 2, 2 at 12.5 ns). In
RTL simulation the lane's own latency assertion in ``tqm_lane_track`` ends
the run at the first of them. Built without assertions, as the mutation
check builds it, the run compares all 63 records and finds 50 words wrong.
The RTL after the freeze was changed for this run: ``track_busy`` now
covers S2 as well (``|valid[LAST:2]`` in ``tqm_lane_track``), and the run
passes at both levels (``signoff run ... --only lock,design,bench``, 17 of 17
items at the top and 16 of 16 at the partition). The partition databases
routed before the change (runs lane-c4-route-d and the top runs on its views)
carry the old term.

Error energy and aided product at S12
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL of ``tqm_lane_loops`` and ``tqm_lane_accum`` was changed again
after the freeze, for setup after placement (run record
runs/lane_c4_place_f.rst). No port, stage or record word changed, but two
registers between the units hold other words than before:

.. list-table::
   :header-rows: 1

   * - register
     - holds
   * - ``s13_err`` words 0 and 1
     - a carry-save pair of the error energy less the reference energy,
       plus 2^33
   * - ``s13_err`` words 2 and 3
     - the reference pair of ``s13_ref``, inverted
   * - ``aided_13``
     - the aided product as before, formed from the phase detector's two
       carry-save words, each shifted alone

Only the sum that ``tqm_lane_accum`` forms at S13 is the error energy, so
you can judge these registers only through the records. The testbench
compares every record with the model, and a wrong energy shows in word 1.
The carry and rounding row of the aided product acts only when ``kip`` is
above 12, which only the ``idle`` run programs (``LOOP`` with ``kip`` = 14
and ``AID`` = 0x0600). With that row held at zero, ``idle`` alone failed,
on the error energy of a record. With the 2^33 correction moved up by one
bit, every run failed. Both levels' benches pass on the changed RTL (16 of
16 items at the top, 15 of 15 at the partition). At the partition, coverage
reads 99.7% of lines (1,232 of 1,236) and 98.9% of branches (273 of 276),
and its mutants are in the table of section Mutants.

Sums of one context
~~~~~~~~~~~~~~~~~~~

The function-mode SDC of the partition declares the paths between the
``err_e_q``, ``ref_e_q`` and ``werr_q`` sums of different contexts false
(Constraints chapter, section Exceptions). An assertion at the end of
``tqm_lane_accum`` stands behind it. In every cycle with a sample at S13, it
requires that ``s13_select`` selects exactly one context and that none of
the seven S13 sum decodes selects any other context. A context's sums load
only when S13 selects it or when they are cleared, so no other context's
sums can then reach them. The assertion was added after the freeze, with
the sign-off of run lane-c4-route-f as its reason, and synthesis removes it.

Both levels' benches pass with it (``signoff run ... --only design,bench``
on commit f7d63d3, 16 of 16 items at the top and 15 of 15 at the
partition). On the bad input ``tests/cases/assertions/accum_decode_next_context.patch``,
where ``werr_select`` also selects the next context, it stops every run
with ``a sum decode selects a context other than the one at S13``. To repeat
that, apply the patch to a copy of the repository and run the partition's
bench there.

Both benches hold the design's assertions off (``$assertoff``) from time
zero until their first reset is released, and turn them on then. The top's
bench starts its reset pins high so that the synchronizers see an edge, and
for the first 100 ns a run from a random start clocks arbitrary state, which
no assertion can judge. Before this change, gate-level simulation of the top
failed in every run from a random start (seeds 2 and 3), since it simulates
the partitions from their RTL and the latency assertion in
``tqm_lane_track`` fired at the first clock edge. With it, sign-off's
gate-level simulation of run top-c4-route-h passes all 24 runs
(``signoff run signoff/tqm_top.toml --only gatesim``). The same build of
the top's RTL bench as that check makes, run from random starts with
``test=apb``, fails on seeds 1 to 3 without the change and passes with it,
and the patched decode of ``tests/cases/assertions`` still stops every run
of the partition's bench.

Coverage
~~~~~~~~

The sign-off coverage check runs every bench of a level and counts lines
and branches of the RTL, each module once however often it is instantiated.
Both levels pass, and the partition reaches the same figures by the twelve
runs alone. These figures are from before the sweep of disables in
``gating``. While that run fails on the design, the check gives no figure at
either level, because it needs every run to pass.

.. code-block:: sh

   signoff run signoff/tqm_top.toml --only coverage --out build/coverage_top
   signoff run signoff/tqm_lane.toml --only coverage --out build/coverage_lane

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
   * - ``tqm_top``
     - 99.6% (1,611 of 1,618)
     - 98.9% (554 of 560)
   * - ``tqm_lane``
     - 100% (962 of 962)
     - 99.7% (317 of 318)

Two exclusions are given with their reasons in the sign-off configuration:
the 18-bit clamp of the Farrow output, which 16-bit taps cannot reach (the
output is ``x0 + (x1 - x0) mu - c2 mu (1 - mu)``, within 45,058), and the
default arm of the crossing's state machine, whose three unused codes no
input reaches. What is still not reached:

* ``DROPS`` saturating, which takes 2^32 drops;
* the reset synchronizer's bypass, which acts only in test mode;
* the clamp of a rounded ACLR filter output, which only inputs that follow
  the signs of the taps reach;
* the APB slave waiting in its start state for its synchronizers after a
  reset, and a capture read still waiting in the cycle in which ACLR starts,
  which the RTL never leaves pending, because the cycle after the last
  capture write is free.

Mutants
~~~~~~~

The sign-off mutation check draws 30 mutants over all modules and 20 more in
control logic, at each level, and needs 26 and 14 of them caught. The
partition's draw runs against the twelve runs around the partition and the
partition bench, which counts everywhere but at a release.

.. code-block:: sh

   signoff run signoff/tqm_top.toml --only lock,design,bench,mutants -j 2 --out build/mutants_top
   signoff run signoff/tqm_lane.toml --only lock,design,bench,coverage,mutants -j 2 --out build/mutants_lane

.. list-table::
   :header-rows: 1

   * - level, draw
     - before the timing rework
     - timing rework, previous benches
     - S2 root enable (commit 2a92912)
     - same RTL, ``refill`` with the mid-window ``AID`` on lane 3
     - S12 energy rework (commit 234c212)
   * - ``tqm_top``, all
     - 24 of 30
     - not run
     - 25 of 30
     - 25 of 30
     - 25 of 30
   * - ``tqm_top``, control
     - 17 of 20
     - not run
     - 15 of 20
     - 16 of 20
     - 16 of 20
   * - ``tqm_lane``, all
     - 28 of 30 (27 by the top's runs alone)
     - 25 of 30 (25 by the top's runs alone)
     - 26 of 30 (26 by the top's runs alone)
     - 26 of 30 (26 by the top's runs alone)
     - 26 of 30
   * - ``tqm_lane``, control
     - 19 of 20 (16 by the top's runs alone)
     - 19 of 20 (16 by the top's runs alone)
     - 20 of 20 (16 by the top's runs alone)
     - 20 of 20 (16 by the top's runs alone)
     - 20 of 20

The third column comes from the CI dry run of commit 2a92912, the fourth
from ``build/mutants_top`` and ``build/mutants_lane`` on the bench with the
mid-window ``AID``, and the last from the partition's run on commit 234c212
and the top's run on commit abcda60 (``build/survivor_trace/mutants_top``,
with ``-j 3``), which draws the same five general survivors. The lane
rework (registers that load every cycle, a tap cache that is not
cleared on a disable, clock-gated context registers) moved the top's general
draw onto six survivors, and the RTL change of commit 2a92912 redrew it onto
five, the same less the observed sample data of lane 3. At two threads the
top's run takes 1,777 s and the partition's 818 s, and at three the top's
mutants step takes 1,214 s.

On the RTL of the loop and start mends (commit 9d07838) the top's draw
catches the same 25 of 30 and 17 of 20 in control logic. The general draw
stays one short of 26, and ``signoff/pending`` lists it as a miss. None of
the five survivors changes a top output in function mode, so no test at the
top can catch them:

* 17: a sample is good only after four fresh tap loads since its context's
  tap count was cleared, so the stale taps reach only discarded samples.
* 18: the stuck term only holds lane 0's root gate open, which costs power
  and drives ``busy``, which the top leaves unconnected.
* 19: ``r1_valid`` is high only while its context is enabled, and then the
  enable already opens the gate.
* 21: each write moves half a cycle earlier, and port B never reads the
  address being written.
* 25: every read loads the register before its value is used.

The sign-off tool decided none of them. The proofs of 17, 18, 19 and 25 end
at their CPU limit without a verdict, and the proof of 21 cuts the reference
SRAM out of the network, so the inverted ``A_CLK`` pin counts there as an
output that differs.

``scripts/survivor_trace.py`` stands in for these proofs with simulation.
Each survivor is a patch in ``tests/cases/survivors/`` that the script
applies to a copy of the RTL in ``build/survivor_trace``. The lanes are four
instances of one module, so a patch that changes a lane also adds a
parameter ``MUTATE`` that picks out the one instance. The script builds the
design and each patched copy with Verilator and the testbench, as
``design.json`` gives them, and makes every run of ``bench.plusargs`` on each
build twice: from all ones, as the sign-off tool's mutant runs start, and
from zeros. A module bound into ``tqm_top`` samples every output at both
edges of ``clk`` and of ``pclk`` and prints each change. That covers
``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``res_*``, ``irq`` and
``scan_out``, whatever their valid signals say. The trace of each mutant is
compared with the design's, sample by sample, and the script prints the
cycles compared in each run and the first differing cycle, edge and output.
Its last line reads PASS only when no survivor differs. A failed build, a
missing patch, a run that does not finish and a trace line that it cannot
read each fail it. Run it with three threads:

.. code-block:: sh

   make survivor-trace
   make survivor-trace-caught

Tracing starts at the first sample after both reset pins have been asserted
(cycle 12 of every run), because before that the outputs follow the
simulator's start values alone. From all ones, a copy that only adds the
parameter to lane 1 already differs from the design at ``res_valid`` in
cycle 6.

.. list-table:: Survivor trace on commit a49de30
   :header-rows: 1

   * - mutant
     - patch
     - result
   * - 17, tap cache of context 2 of lane 1 never reset
     - ``17_cache_reset.patch``
     - no difference in 24 runs
   * - 18, lane 0 sender ``busy`` with ``|pending`` stuck at 1
     - ``18_sender_busy.patch``
     - no difference in 24 runs
   * - 19, lane 2 root gate enable without ``r1_valid``
     - ``19_root_enable.patch``
     - no difference in 24 runs
   * - 21, gated clock of lane 1 inverted at ``A_CLK`` of reference SRAM 2
     - ``21_ref_write_clock.patch``
     - no difference in 24 runs
   * - 25, read data of the upper capture SRAM never reset
     - ``25_capture_rdata_reset.patch``
     - no difference in 24 runs
   * - 1 (caught by the bench), ``read_valid[0]`` inverted where ``u_cfg``
       waits for a read response
     - ``01_cfg_read_valid.patch``
     - differs in 18 of 24 runs, first at ``apb_pready`` (cycle 104 of
       ``workload``)

On commit 9d07838 each survivor is compared over 855,266 cycles, from cycle
12 to the end of each of the 24 runs, and the result is the same.
``make survivor-trace`` takes 174 s there, most of it in the Verilator
builds.
The second target passes only when the caught mutant differs. CI runs both
after the top's function check.

The trace is no proof. It shows only that no run of the bench reaches a
difference at the ports. It also does not repeat the 370 further cases of
an earlier comparison on the sign-off tool's mutated netlist, which were
generated outside the repository and are not kept:

* 80 random cases on all four lanes or on lane 0 or 1 alone, with random
  tags, marks and samples on both links, enables, disables and writes of
  every context register, lane register reads, capture arms, cancels and
  reads of both capture SRAMs, results reads, and up to twelve core resets
  at random cycles, and 30 sparse ones on lane 0 with the sender's ``busy``
  mutant;
* 200 cases on lane 0, each of 40 rounds in which one context receives one
  to four lone samples around its disable (8,000 disables in all);
* 60 cases on context 2 of lane 1, each of 14 rounds cut by a core reset at
  a random cycle of its traffic (840 resets in all), with the tap cache and
  reference SRAM survivors.

None of them showed a difference on the RTL of commit 2a92912, before the
S12 energy rework. The disable cases did find the sample frozen at S2 on
the RTL before commit 2a92912, where 4 of 20 of them differ with the
sender's ``busy`` held high. The table gives, for each survivor, why no
input that the specification allows can show it at the ports. No test was
added for them.

A check in the top bench that every lane's ``busy`` stays low over the
quiet window of the ``idle`` run, as section Clock gating and idle power of
the plan asks, catches survivor 18 on the RTL. Its patch fails the idle run
from both start states, and the design and the other four survivors pass.
The top leaves ``busy`` unconnected, though, so the check has to reach
inside the design. Sign-off's design check refuses such a reference
(``bench/inside``), and its mutant builds, on a flattened netlist without
the lane scopes, cannot compile it. The check was therefore not added.

.. list-table:: Survivors
   :header-rows: 1

   * - mutant
     - reason
   * - top: tap cache of context 2 of lane 1 never reset
     - A sample counts (``s2_good``) only once S1 has read four taps since
       its context's last restart (``ccnt`` = 4), and the core reset and
       every disable clear ``ccnt``. A sample that does not count only adds
       to ``werr``, so neither the loops nor the sums see its taps, and the
       taps held from before a reset are shifted out of the cache before
       any sample counts. A partition copy without the reset of every
       context's cache, cut by a core reset at each of the first 24 samples
       of a refill and then enabled alone, gave the design's record each
       time.
   * - top: lane 0 sender ``busy`` with its pending term stuck at 1
     - It holds lane 0's root gate open, so every register behind the gate
       loads in cycles in which the design holds it. That changes a port
       only where the design leaves live state behind a shut gate. The one
       such state found, the sample frozen at S2, is gone since commit
       2a92912, and neither the twelve runs nor the disable cases above
       show a difference. The partition bench sees the mutant at ``busy``,
       which the top leaves unconnected, and the idle ratio script's
       planted fault is this gate held open (46.6%).
   * - top: lane 2 root gate enable without the ``r1_valid`` term
     - R1 loads ``r1_valid`` from ``in_valid & enable_next`` of the
       sample's context at an edge at which ``enable`` of that context takes
       the same ``enable_next``, and the core reset clears both, so
       ``enable`` holds the gate open whenever ``r1_valid`` is high. The
       term is redundant.
   * - top: write clock of reference SRAM 2 of lane 1 inverted
     - Port A then writes at the falling edge the word that the next rising
       edge would write, because every write input comes from a rising-edge
       flop of the same gated clock and ``r1_busy`` keeps that next edge,
       and the four-sample guard keeps port B off the address of any write
       in flight (Lane datapath, section Tap position and the tap cache), so
       every read returns the same word. A write cut by ``rst_n`` in its
       second half still lands, but only at an address that the context
       writes again before it can read it, because taps are read only from
       samples written since the context's restart.
   * - top: read data of the upper capture SRAM never reset
     - The flop reaches ``sample_data`` only two edges after an access of
       the upper SRAM. After a read it has been loaded at that edge. After a
       capture write nothing takes ``sample_data``: the ACLR registers that
       load it every cycle feed the sums only on a tagged stage, and the
       first tap of each output replaces the sum. The held value could
       reach ``apb_prdata`` only on a capture read left waiting into ACLR,
       which the RTL never does (see Coverage). A top copy without the reset
       of either capture SRAM's read data gave the design's data for reads
       of both SRAMs before and right after a core reset.
   * - top, control: ``overrun`` keep term of lane 0
     - A window would have to end while the previous record of its context
       is still pending, and the top drains every record long before. The
       partition bench reaches it by holding the credits.
   * - top, control: lane access start in the top inverted for the pending
       flag
     - Only a read response that nobody asked for would show it, and the
       lane never sends one.
   * - top, control: S0 valid of lane 1's sequencer never reset
     - The edge register holds the link low during the core reset, so the
       flop is low when the reset ends. Only a reset shorter than one
       ``clk`` cycle would show it, and the interface requires 200 ns.
   * - top, control: ACLR stage 6 valid stuck at 1 where ``acc_b_re`` adds
     - The reads of a measurement are issued without a gap, so the stages
       without a tag come before the first read, whose first tap replaces
       the sum, and after the last, whose sum stage 7 has already taken.
   * - partition (10): observed sample data (``q``) from S3 to S12 never
       reset
     - The data move one stage per lane clock edge beside their valid tags,
       which are reset, and no stage uses the data of a tag that is not
       valid, so data left from before a reset never reach a record.
   * - partition (11): test enable of the late word gate of context 2 stuck
       at 0
     - It acts only while ``test_mode`` is high, where the specification
       defines nothing at the ports but the scan chains, and these exist
       only in the netlist.
   * - partition (12): ``wake`` of the reference buffer stuck at 1
     - ``wake`` is already high for every reference sample that R1 can take,
       so the R0 data flops only load more samples whose write enable stays
       low, which changes power alone.
   * - partition (22): bit 0 of the programmed ``k`` inverted where S1 reads
       it
     - S1 uses that read only for a window's first sample, whose ``wcnt`` of
       0 would make it the last sample only at k = 0, which neither value of
       the bit gives for a ``WINDOW`` of 8 to 20, and a sample that S1 does
       not take carries its last flag only beside a tag that is not valid.

The top's control draw also left the settings copy of context 3 of lane 3
inverted where the active ``AID`` is loaded. The active ``AID`` then follows
a write in the middle of a window at once instead of from the next window,
and ``refill`` changed ``AID`` in mid window only on context 2 of lane 3.
It now also changes it in the third window of lane 3's first beam
(context 3), which fails with this mutant at the third record of slot 27 and
passes on the design.

The timing rework drew new mutants in the partition, because the draw
follows each expression's text. Two of its survivors change a record at the
ports, and the partition bench now sees both:

* The phase offset of context 2 never reset. A write to a disabled context
  clears the offset, but the enabling ``CTRL`` write does not, so context 2
  enabled with no other write after a reset carries the offset of the run
  before it into its records. The partition bench and the three ``resets``
  runs of ``tqm_tb`` each do this on context 2.
* ``s13_last`` stuck at 1 in the record keep (control). The keep then loads
  the hold register's late words at every sample while no record is pending.
  A disable clears the pending bit while the sender is still in the middle
  of the record, so samples of the context enabled again reach S13 and
  rewrite the words not yet sent. The reason given for this survivor before
  the timing rework overlooked that path.

Every new step was seen to fail with its mutant on, in builds of the
sign-off tool's mutated RTL, and to pass without it. The partition's general
draw reaches 26 by the top's twelve runs alone, which are the partition's own
bench, so it passes at a release as well, where the partition bench does not
count. Its control draw reaches 20 only with the partition bench, and 16 by
the twelve runs alone.

Own checks
----------

Six scripts check what sign-off does not, and each is run once on a planted
fault. CI runs the first three and the survivor trace.

.. list-table::
   :header-rows: 1

   * - script
     - what it checks
     - result
     - planted fault
   * - ``scripts/four_state.py``
     - no control output and no flop in their fan-in is unknown after each
       reset, in Icarus with four-state values
     - passes on the top's RTL, and on the partition's RTL, synthesized and
       stitched netlists
     - a credit count without reset (5,113 unknown ``rsp_valid`` samples)
   * - ``scripts/scan_shift.py``
     - a pattern shifted through every chain of a netlist, with each chain's
       length taken from the shift
     - 16 chains of 383 flops in the stitched partition of run lane-c4-route
     - a cut chain (15 of 16 shift)
   * - ``scripts/idle_power.py``
     - standard-cell power of the quiet window of ``test=idle`` over the
       whole of ``test=workload`` at the typical corner, with ``u_lane0`` as
       gates, at most 15%
     - 1.9% on the placed partition (1.006 mW over 51.886 mW), 2.0% on
       the synthesized one
     - the root gate held open (46.6% on the synthesized partition)
   * - ``scripts/flat_timing.py``, ``scripts/clock_report.py``,
       ``scripts/ir_split.py``
     - timing across both levels in every mode, clock insertion and spread
       per level, and each level's IR drop against its share
     - all three pass inside ``make signoff`` on run top-c4-route-n
       (commit c696368); flat timing judges the paths between the levels
       (setup +0.002 ns into ``u_lane2``, where the views read +0.055 ns,
       and hold +0.337 ns there)
     - a late clock on ``u_lane2``, a placed database without a tree, a
       single feed point
   * - ``scripts/sdc_limits.py``
     - slew, capacitance and fanout of each level's final database against
       Liberty's and the SDC's limits, in every mode at every corner, with
       every pin that a propagated clock reaches held to the SDC's
       clock-path limit of 0.4 ns, which the timer applies to no pin
     - PASS in all nine modes and corners of each level inside ``make
       signoff`` on runs lane-c4-route-j and top-c4-route-n (commit
       c696368): worst clock pin 0.189 ns in the partition and 0.180 ns in
       the top at slow, no driver over 8 loads. On the top of run
       top-c4-route-m it had failed on two drivers over the fanout limit
       (run record Top with no driver over the fanout limit)
     - the buffer that drives the partition's longest clock net swapped for
       sg13g2_buf_2 (``make flow-faults-final``): six clock pins at
       0.757 ns, which the timer's own report does not show; the top's
       slow SPEF without the ``*D_NET`` of ``apb_paddr[2]`` (by hand, on
       run top-c4-route-n): FAIL, "1 drivers have no parasitics from the
       file"
   * - ``scripts/survivor_trace.py`` (``make survivor-trace``)
     - every top output in every cycle of the twelve bench runs, from
       all-ones and zero starts, with each of the top's five mutation
       survivors against the design (section Mutants)
     - no difference on the five (commit a49de30, 276 s on three threads)
     - mutant 1 of the draw, which the bench catches, differs in 18 of 24
       runs (``make survivor-trace-caught``)

Inside ``make signoff`` the scan shift, flat timing, clock report, IR
split and electrical limits run on both levels' final databases.

Idle ratio
~~~~~~~~~~

The idle ratio script builds ``tqm_power_tb`` around ``tqm_tb`` with
``u_lane0`` as gates, runs the workload traced whole and the ``idle`` run
with ``+quiet``, and reads each activity file into OpenROAD at the typical
corner. With ``+quiet`` the power bench starts tracing when the bench opens
its quiet window, and the run ends with the window. Verilator counts the
length of an activity file from time zero, so the script rewrites the idle
file to the window's length before the power run. It fails when the idle log
has no ``FIGURE idle_from_ns`` or ``idle_to_ns``, when the window is shorter
than 2,000 cycles, and when the trace does not start and end with the
window. Each of these was seen to fail once, on the workload's log and
activity file and on the idle log with a marker removed or moved.
Every bit that is high when tracing starts counts one toggle, which
overstates idle power slightly.

You run it as CI does, on the placed partition, and on the synthesized one
with the planted fault:

.. code-block:: sh

   make lane-place
   python3 scripts/idle_power.py --odb build/pnr/tqm_lane/8_placed.odb
   python3 scripts/idle_power.py --netlist build/pnr/tqm_lane/synth.v \
       --plant tests/cases/checks/idle_power_root_gate.json

.. list-table:: Idle ratio of the reworked RTL
   :header-rows: 1

   * - run
     - idle
     - workload
     - ratio
     - clock network in idle
     - ungated registers in idle
     - rest of idle
   * - placed, whole idle run (CI on commit 68c55eb, before the window)
     - 21.70 mW
     - 51.89 mW
     - 41.8%
     -
     -
     -
   * - placed, quiet window
     - 1.006 mW
     - 51.886 mW
     - 1.9%
     - 0.002 mW
     - 0.979 mW (130 registers)
     - 0.024 mW
   * - synthesized, quiet window
     - 0.856 mW
     - 42.544 mW
     - 2.0%
     - 0.002 mW
     - 0.838 mW
     - 0.016 mW
   * - synthesized, root gate held open
     - 19.808 mW
     - 42.541 mW
     - 46.6%
     - 0.236 mW
     - 0.838 mW
     - 18.735 mW

Nearly all of the idle power left is in the 130 registers whose clock passes
no gate. The placed database has no clock tree yet, and the top's tree is not
part of the figure.
