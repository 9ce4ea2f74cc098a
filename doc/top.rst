Top
===

``tqm_top`` carries the four lanes and everything they share. Every top input
is registered at its pin, the APB slave on ``pclk`` hands each access to the
register file on ``clk`` through one request/acknowledge handshake, record
words from the lanes are collected into the results SRAM, and a capture
buffer with its ACLR engine measures adjacent-channel power for one beam at a
time. This chapter specifies these units so that you can write a testbench for
them. Ports, registers and the order of requests that meet are given in
Interface. The lane's arithmetic is given in Lane datapath.

.. list-table:: Units
   :header-rows: 1

   * - module
     - clock
     - function
   * - ``tqm_top_edge`` (one per lane)
     - ``clk``
     - lane edge registers
   * - ``tqm_top_apb``
     - ``pclk``
     - APB3 slave, APB side of the crossing
   * - ``tqm_top_cross``
     - ``clk``
     - core side of the crossing
   * - ``tqm_top_regs``
     - ``clk``
     - register file and access dispatch, ``irq``
   * - ``tqm_top_cfg``
     - ``clk``
     - lane configuration access
   * - ``tqm_top_results``, ``tqm_top_rsp_buffer``
     - ``clk``
     - results collector, results SRAM, ``res_*``
   * - ``tqm_top_capture``
     - ``clk``
     - capture and the two capture SRAMs
   * - ``tqm_top_aclr``, ``tqm_top_aclr_coeffs``
     - ``clk``
     - ACLR engine and its coefficient table

Lane edge registers
-------------------

Each lane has one register stage per link between its pins and the
partition, with no logic after it. The ``valid``, ``sof`` and ``beam`` bits
are plain flops loaded every cycle. The ``i`` and ``q`` bits load through a
clock gate that the pin ``valid`` opens, so they hold the last valid sample.
A sample on the pins in cycle t reaches the partition in cycle t + 1. The
capture unit taps the observed registers.

The core reset clears these registers, so no sample reaches a lane while
``rst_n`` is low or its synchronizer has not yet released.

APB slave and crossing
----------------------

The APB slave registers ``apb_psel`` and ``apb_penable`` every ``pclk``
cycle. It loads ``apb_pwrite``, ``apb_paddr[15:2]`` and ``apb_pwdata`` in the
setup phase, and only while no request is out, so these request registers
hold still while the core domain may read them. ``apb_paddr[1:0]`` are
ignored. ``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` come from flops,
and ``apb_pready`` is high for exactly one cycle per access.

.. list-table:: Crossing signals
   :header-rows: 1

   * - signal
     - from
     - to
     - crossing
   * - ``req``
     - ``pclk`` flop
     - ``clk``
     - 2-flop synchronizer
   * - ``ack``
     - ``clk`` flop
     - ``pclk``
     - 2-flop synchronizer
   * - ``core_up``
     - ``clk`` flop
     - ``pclk``
     - 2-flop synchronizer
   * - write, address, write data
     - ``pclk`` flops
     - ``clk``
     - held while ``req`` is high
   * - read data, error
     - ``clk`` flops
     - ``pclk``
     - held while ``ack`` is high

No other path runs between the two domains. An access crosses in six steps:

#. The APB slave sees the setup phase one cycle after the bus shows it.
#. Once its synchronized ``ack`` is low and its synchronized ``core_up`` is
   high, it raises ``req``.
#. The core side captures the request registers one edge after it sees the
   synchronized ``req`` high. It performs the access only if the synchronized
   ``req`` stays high for the next three cycles, which shows that ``req`` was
   still high one edge after the capture. An APB reset in between therefore
   cannot hand over half-cleared request data.
#. The register file performs the access and returns its read data and
   error flag, which the core side holds while it raises ``ack``.
#. The APB slave sees ``ack`` high, takes the response, drives it with
   ``apb_pready`` = 1 and lowers ``req`` at the same edge.
#. The core side sees ``req`` low and lowers ``ack``. The next access waits
   in step 2 until the APB side sees ``ack`` low.

At the rated clocks a register access takes 10 to 15 ``pclk`` cycles, from
its setup phase through the cycle with ``apb_pready`` = 1. A lane register
read adds the time the lane takes to answer, and a read of the results or
capture SRAMs adds the time it waits for its SRAM.

Resets
~~~~~~

``rst_n`` and ``presetn`` each pass through a two-flop reset synchronizer
(``tqm_reset_sync``) in their own domain. The lanes and every ``clk`` unit of
the top take the synchronized core reset. In test mode both synchronizers pass
their pins straight through.

A core reset alone clears the core side, including ``ack`` and ``core_up``.
After release the core side waits two cycles for its ``req`` synchronizer to
settle and then for ``req`` to be low, and only then raises ``core_up``. The
APB slave ends an access that is waiting for ``ack`` as soon as it sees
``core_up`` low, and it completes every access that starts while ``core_up``
is low at once. Both complete with ``apb_pslverr`` = 1, ``apb_prdata`` = 0 and
no effect, and ``req`` falls. A request raised before a core reset is
therefore never performed after it, whatever the length of the reset. An
access whose ``ack`` has already been raised when ``rst_n`` falls was
performed before the reset. If the APB side sees that ``ack`` before it sees
``core_up`` low, the access completes without error, and for a read the data
are undefined because the reset clears the response register.

An APB reset alone clears the APB side, so ``apb_pready`` stays low and
``req`` falls. A request that the core side has not yet taken in step 3 is
dropped. A request it has taken is performed exactly once. While such a
request is still in progress with ``req`` low, the core side raises ``ack``
early, and it lowers ``ack`` only once the access is complete. After its
reset releases, the APB slave waits two ``pclk`` edges for its synchronizers
to settle and then for ``ack`` to be low before it raises ``req`` again, so
the response of the cut request is discarded and never taken for a new one.

Neither reset needs a minimum length for the crossing's sake. After any APB
reset, ``req`` stays low for at least four ``pclk`` edges (two for the reset
synchronizer and two to settle the APB side's synchronizers), about 60 ns,
while the core side needs at most four ``clk`` cycles (35 ns) to see ``req``
low and raise the early ``ack``. The 200 ns minimum of Interface, section
Clocks and resets, therefore stands for both resets.

Register file
-------------

The register file decodes the word address of each access.

.. list-table:: Decode of ``apb_paddr``
   :header-rows: 1

   * - ``apb_paddr``
     - target
     - read
     - write
   * - 0x0000 to 0x003C
     - top registers
     - register value, ``apb_pslverr`` = 1 at 0x18, 0x1C, 0x38 and 0x3C
     - as in Interface, read-only registers ignore it, ``apb_pslverr`` = 1
       at 0x18, 0x1C, 0x38 and 0x3C
   * - 0x1000 to 0x17FC
     - lane ``paddr[10:9]``, ``cfg_addr`` = ``paddr[8:2]``
     - lane read
     - lane write
   * - 0x4000 to 0x47FC
     - results word ``paddr[10:3]``, high half if ``paddr[2]`` = 1
     - see Results collector
     - ignored
   * - 0x8000 to 0x8FFC
     - capture sample ``paddr[11:2]``
     - see Capture
     - ignored
   * - any other
     - none
     - ``apb_pslverr`` = 1
     - ``apb_pslverr`` = 1

The registers and the high-half latch sit behind one clock gate, which a
write, the last word of a record, the end of an ACLR measurement, an early
end of a capture or a results read opens. ``IRQ_STATUS`` and ``RES_NEW`` are
set one cycle after their event, and a set in the same cycle as a
write-one-to-clear of the same bit wins. ``irq`` is a flop that follows ``IRQ_STATUS & IRQ_ENABLE`` one cycle
later.

``CAP_CTRL`` bit 8 reads 1 while CAP_STATUS bit 0 or bit 1 is set, and
bit 9 always reads 0. A write always loads the slot field. With bit 8 set,
bit 9 clear and neither bit 0 nor bit 1 of ``CAP_STATUS`` set, the write also
arms a capture of the slot written. With bit 9 set it cancels a running
capture and never arms.

``CAP_STATUS`` bit 2 reads 1 only while ``ACLR_*`` hold the energies of the
capture armed last. It reads 0 from an arm until the ACLR engine of that
capture ends, and after an early end until the ACLR engine of a later
capture ends.

Lane configuration access
-------------------------

A lane access drives ``cfg_valid`` of that lane for one cycle, with
``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` from flops that all four lanes
share. A write completes on the APB side without waiting for the lane, which
applies it one cycle after ``cfg_valid``. A read waits for the lane's next
``rsp_*`` word with ``rsp_kind`` = 1 and returns its data. There is no
time-out, so a lane that never answers holds the APB bus. Because the
crossing carries one access at a time, at most one read is outstanding in the
whole top.

Results collector
-----------------

Each lane has a four-word buffer behind its credit link. Every word that the
lane sends is stored, and the top returns one ``rsp_credit`` pulse for each
word it takes out. The word at the head of a buffer leaves as follows:

* A read response (``rsp_kind`` = 1) goes to the lane configuration access at
  once.
* A record low half goes into the lane's low-half register at once.
* A record high half waits until the collector grants its lane. The record
  word is then ``{high half, low-half register}``.

In each cycle the collector grants one lane whose head is a high half,
searching round-robin from the lane after the one granted last. The granted
word is written into the results SRAM at ``{lane, context, word}``, which is
``{slot, word}``, and driven on ``res_*`` in the same cycle with
``res_valid`` = 1, ``res_beam`` = slot and ``res_word`` = word. The SRAM's
input flops and the ``res_*`` flops are loaded at the same edge, and
``res_data`` is the SRAM's write data flop. A high half that is not kept
waiting reaches ``res_*`` two cycles after it was on ``rsp_*``.

These rules follow:

* At most one word enters the SRAM per cycle, and every lane that has a word
  waiting is served within four cycles.
* A lane's words leave in the order the lane sent them.
* A read response waits only for the words ahead of it in its lane's
  buffer.

An APB read of a low half (``paddr[2]`` = 0) waits for a cycle in which no
record word is granted, reads the SRAM, returns bits 31..0 and loads bits
63..32 into the high-half latch. A read of a high half returns the latch
without an SRAM access, whatever its word address. The latch is 0 after a
core reset. Words that were never written, including words 6 and 7 of every
slot, read as undefined data because the SRAM is not initialized.

Capture
-------

An arm captures the next 1,024 observed samples of one beam. It takes lane
``slot[4:3]`` and context ``slot[2:0]`` from ``CAP_CTRL`` and stores every
sample whose observed edge register shows ``valid`` = 1 and ``beam`` =
``slot[2:0]``, starting two cycles after the core side performs the arming
write. To know the first sample captured, hold the beam back until that write
has completed. The lane's context enables and ``CONTEXTS`` are not checked, so
a slot with context 6 or 7 captures samples that the lane drops.

Sample n (0 to 1,023) is written as ``{sext16(q), sext16(i)}`` into address
``n[8:0]`` of the first capture SRAM for n < 512 and of the second for n >=
512. ``CAP_STATUS`` bit 0 is set from the arm until the ACLR engine starts,
which it does in the cycle after the last sample is written.

An APB read of sample n reads word ``n[8:0]`` of SRAM ``n[9]``. While a
capture runs it waits for a cycle without a capture write, so a beam that
sends a sample every cycle delays the read until the capture ends. A read
that waits through the last capture write is served before ACLR starts. A
read that arrives while ACLR runs completes with ``apb_pslverr`` = 1.

Early end
~~~~~~~~~

A capture ends before its 1,024th sample in any of these cases:

* A ``CAP_CTRL`` write with bit 9 set (cancel).
* 1,024 consecutive cycles pass without a sample of the slot. The count
  starts in the first cycle in which the capture can store a sample and
  starts again after every sample stored.
* A write with bit 0 = 0 to the ``CTRL`` register of the captured lane and
  context, at lane register ``16 slot[2:0]`` of lane ``slot[4:3]``. The slot
  is the one armed, whatever the slot field holds since. A context of
  ``CONTEXTS`` or more has no ``CTRL`` register, so only the other two cases
  end its capture.

A cancel or ``CTRL`` write applies from the cycle after the core side
performs it, and the idle case in the 1,024th empty cycle. No sample in the
observed edge registers in that cycle or later is stored. At the end of that
cycle ``CAP_STATUS`` bit 0 falls and bit 3 is set, and ``IRQ_STATUS`` bit 1
is set one cycle later. The ACLR engine does not start, ``CAP_STATUS``
bit 2 stays 0 and ``ACLR_*`` keep their values. Bit 3 stays set until the
next arm clears it.

The samples stored before the end stay readable at their addresses, and the
addresses after them keep what an earlier capture wrote. A cancel or
``CTRL`` write has no effect while no capture runs, which includes the time
ACLR runs. A stop that takes effect in the cycle of the 1,024th sample keeps
that sample out, so the capture ends early and is not measured.

ACLR engine
-----------

The engine measures the energy of the captured signal in three bands of a
5 MHz NR carrier sampled at 15.36 Msps: the carrier's own channel, and the
adjacent channels 5 MHz below and above it. Each band is filtered by a fixed
64-tap FIR filter, and the filter outputs are taken every seventh sample,
rounded, squared and summed. Because the three filters share one prototype,
their noise bandwidths are equal and the adjacent-channel ratios are the
plain ratios of the energies.

Filters
~~~~~~~

The in-channel filter ``h`` is a windowed-sinc low-pass with a 6 dB cutoff
of 2.4 MHz (0.15625 of the sample rate), 64 taps and a Kaiser window with
beta = 4.5::

    t      = k - 31.5                       k = 0 .. 63
    w[k]   = I0(4.5 * sqrt(1 - (2k / 63 - 1)^2)) / I0(4.5)
    p[k]   = 0.3125 * sinc(0.3125 * t) * w[k]
    h[k]   = round(2047 * p[k] / max(p))

``sinc(u)`` is ``sin(pi u) / (pi u)``, ``I0`` is the modified Bessel function
of order zero and ``round`` rounds half up. The upper adjacent filter is the prototype shifted
to +5 MHz, quantized once more from the unrounded value::

    phi[k] = 2 pi * (5 / 15.36) * (k - 31.5)
    cr[k]  = round( 2047 * p[k] / max(p) * cos(phi[k]))
    ci[k]  = round(-2047 * p[k] / max(p) * sin(phi[k]))

The lower adjacent filter is ``cr - j ci``. Taps 0 to 31 are computed as
above, and taps 32 to 63 mirror them: ``h[63-k] = h[k]``, ``cr[63-k] =
cr[k]`` and ``ci[63-k] = -ci[k]``. The table below lists every value.

.. list-table:: Band filter taps 0 to 31 (taps 32 to 63 mirror them, ``ci`` negated)
   :header-rows: 1

   * - k
     - ``h``
     - ``cr``
     - ``ci``
   * - 0
     - -2
     - 0
     - -2
   * - 1
     - -5
     - -5
     - 2
   * - 2
     - -5
     - 4
     - 3
   * - 3
     - 3
     - 0
     - 3
   * - 4
     - 11
     - 11
     - -3
   * - 5
     - 11
     - -8
     - -8
   * - 6
     - -2
     - 1
     - -2
   * - 7
     - -19
     - -19
     - 3
   * - 8
     - -23
     - 13
     - 18
   * - 9
     - -3
     - 1
     - -3
   * - 10
     - 28
     - 28
     - 0
   * - 11
     - 40
     - -19
     - -35
   * - 12
     - 14
     - -8
     - 11
   * - 13
     - -35
     - -35
     - -5
   * - 14
     - -64
     - 21
     - 60
   * - 15
     - -35
     - 24
     - -25
   * - 16
     - 40
     - 38
     - 11
   * - 17
     - 96
     - -18
     - -94
   * - 18
     - 70
     - -55
     - 43
   * - 19
     - -37
     - -33
     - -15
   * - 20
     - -138
     - 6
     - 138
   * - 21
     - -128
     - 111
     - -63
   * - 22
     - 19
     - 16
     - 10
   * - 23
     - 195
     - 21
     - -194
   * - 24
     - 228
     - -213
     - 82
   * - 25
     - 30
     - 22
     - 20
   * - 26
     - -287
     - -72
     - 278
   * - 27
     - -444
     - 433
     - -97
   * - 28
     - -176
     - -113
     - -135
   * - 29
     - 544
     - 212
     - -501
   * - 30
     - 1435
     - -1431
     - 106
   * - 31
     - 2047
     - 1067
     - 1747

With the filters applied as below, a complex tone at +5 MHz passes the upper
filter and a tone at -5 MHz the lower one. A tone of amplitude 2,000 lands
65 dB or more above the other two bands, and a carrier made of 43 equal
tones across +-2.1 MHz leaks 61 to 65 dB below its own energy into either
adjacent band, depending on the tones' phases. The adjacent filters are 45 dB down at the edge of the in-channel band
(2.25 MHz), so a carrier whose spectrum is strong right at its edge sets the
floor of the measurement.

Outputs and energies
~~~~~~~~~~~~~~~~~~~~

Let ``x[n] = i[n] + j q[n]`` be captured sample n. Output m, for m = 0 to 137,
uses samples ``7m`` to ``7m + 63``::

    y_in[m] = sum over k = 0 .. 63 of  x[7m + k] * h[k]
    y_up[m] = sum over k = 0 .. 63 of  x[7m + k] * (cr[k] + j ci[k])
    y_lo[m] = sum over k = 0 .. 63 of  x[7m + k] * (cr[k] - j ci[k])

Every product and sum is exact. Each real and imaginary part is then rounded
to 16 bits and squared::

    s(v)    = sat_16((v + 256) >>> 9)
    E_band  = sum over m = 0 .. 137 of  s(Re y_band[m])^2 + s(Im y_band[m])^2

``ACLR_*`` return ``E_in``, ``E_lo`` and ``E_up`` in that order, low word
first. The in-channel gain at DC is ``sum h = 6,816``, so a complex tone of
amplitude A in a band's pass band gives an energy of about
``138 * (A * 6,816 / 512)^2``, or 9.8 x 10^10 for A = 2,000.

.. list-table:: Widths
   :header-rows: 1

   * - value
     - bits
     - why it cannot overflow
   * - sample part, coefficient
     - 12 signed
     -
   * - product
     - 24 signed
     - ``|x| <= 2048``, ``|c| <= 2047``
   * - filter output part
     - 26 signed
     - ``2048 * sum(|cr| + |ci|) = 2048 * 15,550 < 2^25``, and the in-channel
       sum ``sum |h|`` is 12,428
   * - rounded part ``s``
     - 16 signed
     - saturates
   * - energy
     - 40 unsigned, read as 64 with bits 63..40 zero
     - ``138 * 2 * 2^30 < 2^39``

Only inputs that follow the signs of the taps saturate ``s``. A full-scale
tone (amplitude 2,047) in the pass band gives ``|s|`` of about 27,250.

Schedule
~~~~~~~~

The engine has one complex multiply-accumulate: four 12 x 12 multipliers
that form ``xr cr``, ``xi ci``, ``xr ci`` and ``xi cr`` for one sample and one
coefficient per cycle. For each output it runs two passes of 64 cycles over
the same samples:

#. The in-channel pass uses ``c = h[k] + j 0`` and accumulates ``x c``.
#. The adjacent pass uses ``c = cr[k] + j ci[k]`` and accumulates ``x c``
   (upper) and ``x conj(c)`` (lower) from the same four products.

A sample takes one cycle each for the SRAM read request, the SRAM, the
operand registers (sample and coefficient, next to the multipliers), the
partial products, the products and the accumulation. Each 12 x 12 product is
formed from two 12 x 6 partial products, one for the coefficient's signed
upper six bits and one for its unsigned lower six bits. When the last tap of a
pass has been accumulated, the engine rounds the finished parts into hold
registers and then squares one part per cycle into the band's energy, in four
stages: select the part, form the byte partial products of the square, add
them, and accumulate. The
squares run while the next pass streams, so the passes follow each other
without a gap. The 138 outputs need 2 x 64 x 138 = 17,664 reads, and
``CAP_STATUS`` bit 1 is high for 17,679 cycles (153.7 us).

At the start the engine clears ``ACLR_*``, so the registers show partial
sums while it runs. At the end it sets ``CAP_STATUS`` bit 2 and
``IRQ_STATUS`` bit 1. An arm written while bit 0 or bit 1 of ``CAP_STATUS``
is set is ignored.

The reference model (``model/aclr.py``) computes the three energies from the
1,024 captured samples. Its generator (``model/aclr_coeffs.py``) builds the
tap table and writes the RTL table from it. Read the samples back through
APB after a measurement and compare the model's result with ``ACLR_*``.

Clock gating
------------

Every gate is a ``tqm_clock_gate`` with its test enable on ``test_mode``.

.. list-table::
   :header-rows: 1

   * - gate
     - clocks
     - open while
   * - lane observed data (four)
     - ``obs_i``, ``obs_q`` edge registers
     - the pin ``obsL_valid`` is high
   * - lane reference data (four)
     - ``ref_i``, ``ref_q`` edge registers
     - the pin ``refL_valid`` is high
   * - register file
     - ``IRQ_ENABLE``, ``CAP_CTRL``, ``IRQ_STATUS``, ``RES_NEW``, high-half
       latch
     - a write, the last word of a record, the end of ACLR, an early end of
       a capture, a results read
   * - capture
     - capture control, idle count, capture SRAM inputs and read pipeline
     - an arm, a capture and the cycle after its end, ACLR, a capture SRAM
       read in progress
   * - ACLR
     - the whole engine
     - from its start to one cycle after its end

The crossing, the lane configuration access, the results collector and the
edge registers' ``valid``, ``sof`` and ``beam`` bits are not gated.

Timing structure
----------------

Every SRAM input comes from a flop, and every SRAM ``DOUT`` goes straight
into its wrapper's read flop. The read flops of the two capture SRAMs meet in
a two-way mux before the multipliers. Every output pin is driven by a flop,
and every functional input pin, ``apb_*`` included, goes into a flop first.
Every multiplier is split so that no stage holds more than a 12 x 6 or
8 x 8 multiply, and the 12 x 6 stage starts from operand flops placed next to
it.

Scan
----

The top has eight chains of its own on ``scan_in[7:0]`` and
``scan_out[7:0]``, which stay low until scan insertion. Lane L takes
``scan_in[8 + 16L +: 16]`` and drives ``scan_out[8 + 16L +: 16]``, and every
lane receives ``scan_en`` and ``test_mode``.
