Lane datapath
=============

Each partition (``tqm_lane``) compares the observed samples of up to
``CONTEXTS`` beams with the modulator's reference, tracks carrier frequency,
phase and timing per beam, and accumulates error and reference energy over a
window. This chapter defines every computation bit by bit. The reference
model (``model/lane.py``) implements it, and the RTL must agree with it
exactly, record for record.

Notation
--------

All values are two's complement unless called unsigned. ``a >>> n`` is an
arithmetic right shift, so it rounds toward minus infinity. ``sat_N(v)``
clamps ``v`` to the range of an ``N``-bit signed number. ``wrap_N(v)`` keeps
the low ``N`` bits and reads them as signed. ``sgn(v)`` is +1 for ``v >= 0``
and -1 otherwise. Angles are in turns scaled by 2^32 unless stated.

Pipeline and context state
--------------------------

An observed sample that the lane registers at its input in cycle ``a`` is in
stage S\ *k* during cycle ``a + k``. A stage that writes a context field in
cycle ``t`` makes the new value visible to reads from cycle ``t + 1`` on.
There is no bypass. A read-modify-write at one stage is therefore exact for
back-to-back samples of one beam, while a field that is written at a later
stage than it is read lags by the samples still in flight. The reference
model is cycle-timed to reproduce this.

Every field has exactly one writer stage. While a context is disabled, all of
its fields are held at their start values, shown in the last column. The tap
cache data are the exception: they keep their old taps, which no valid sample
reads, because a sample is valid only once four taps of its own window have
been shifted in. A stage
writes a field only while the context is enabled in that cycle, so samples
still in flight after a disable change nothing. They do write again if the
context is enabled before they leave the pipeline, so keep a context disabled
for at least 16 cycles before you enable it again.

.. list-table:: Context fields
   :header-rows: 1

   * - field
     - bits
     - read at
     - written at
     - start value
   * - ``obs_started``
     - 1
     - S1
     - S1
     - 0
   * - ``ocnt`` (observed count)
     - 17 unsigned
     - S1
     - S1
     - 0
   * - ``tdrift`` (timing drift)
     - 40
     - S1, S13
     - S1
     - 0
   * - ``nco`` (NCO phase)
     - 32
     - S1
     - S1
     - 0
   * - ``wcnt`` (window count)
     - 21 unsigned
     - S1
     - S1
     - 0
   * - active settings (``k``, ``delay``, ``gain``, loop shifts, ``aid``)
     - see below
     - their use stage
     - S1, at a window's first sample
     - programmed values
   * - ``ctop``, ``ccnt`` (tap cache control)
     - 16, 3
     - S1
     - S1
     - 0, 0
   * - tap cache data (four taps)
     - 4 x 32
     - S4
     - S4
     - not cleared
   * - ``prev_pred``
     - 2 x 16
     - S12
     - S12
     - 0
   * - ``freq`` (frequency)
     - 32
     - S1, S13
     - S13
     - programmed ``FREQ0``
   * - ``rate`` (timing rate)
     - 24
     - S1, S13
     - S13
     - programmed ``RATE0``
   * - ``pofs`` (phase offset)
     - 32
     - S1, S13
     - S13
     - 0
   * - ``tofs`` (timing offset)
     - 32
     - S1, S13
     - S13
     - 0
   * - energies ``err_e``, ``ref_e``
     - 56, 56 unsigned
     - S13
     - S13
     - 0
   * - ``werr`` (window errors)
     - 21 unsigned
     - S13
     - S13
     - 0
   * - ``seq`` (window sequence)
     - 16 unsigned
     - S13
     - S13
     - 0
   * - ``overrun``
     - 1
     - S13
     - S13
     - 0
   * - record hold register and its ``pending`` bit
     - 6 x 64, 1
     - sender
     - S13 and S14 (load), sender (clear)
     - empty

The reference side has its own one-stage pipeline. A reference sample that the
lane registers in cycle ``b`` is written into its SRAM and into the fields
below in cycle ``b + 1`` (stage R1).

.. list-table:: Reference fields
   :header-rows: 1

   * - field
     - bits
     - meaning
     - start value
   * - ``ref_started``
     - 1
     - the reference mark has been seen
     - 0
   * - ``wa``
     - 8 unsigned
     - next write address within the context's half SRAM
     - 0
   * - ``ridx``
     - 16 unsigned
     - index of the next reference sample, counted from the mark
     - 0
   * - ``rofs``
     - 8 unsigned
     - address of reference index 0, so index ``j`` lies at ``(rofs + j) mod 256``
     - 0
   * - ``fill``
     - 9 unsigned
     - samples written since the enable, saturating at 256
     - 0

The observed stages read ``ref_started``, ``ridx``, ``rofs`` and ``fill`` at
S1.

Starting a context and the marks
--------------------------------

A context is enabled and disabled by its ``CTRL`` register, which takes
effect at once. From the enable on, every reference sample of the context is
written into its window. The first reference sample with ``sof`` set after the
enable starts the reference count. It gets index 0, and ``ridx`` continues
from 1. Until that mark, every write sets ``rofs`` to the next write address,
so ``rofs`` already holds the mark's address when the mark is written and
keeps it from then on. Later reference marks are ignored.

The first observed sample with ``sof`` set that reaches S1 while
``ref_started`` is set, or in the cycle in which R1 writes the reference mark
of the same context, starts the observed count. It gets ``ocnt`` = 0 and is
processed. Observed samples of an enabled context before that are ignored,
and no counter counts them. Later observed marks are ignored too. An observed
mark that the lane registers in the same cycle as the reference mark or later
is taken, and one registered earlier is not. The two counts therefore always
start at marks of the same subframe, provided that the delay between the
links is below one subframe. A reference mark of another context in that
cycle starts nothing.

An observed mark taken in the cycle in which R1 writes the reference mark
reads the reference fields as they stand before that write. It sees ``ridx`` =
0, ``fill`` equal to the number of samples written before the mark, and
``rofs`` equal to the mark's address. Its window therefore holds the indices
-1 down to ``-min(fill, 252)``, and the mark itself is outside it because it
is not yet written. An observed mark taken one cycle later sees ``ridx`` = 1
and the mark inside its window.

The beam number and the enable are checked at S1 for an observed sample and
at R1 for a reference sample, and a dropped sample counts in ``DROPS`` in
that cycle. Two drops in one cycle add two, and a ``DROPS`` write in the same
cycle wins over the count. Writing ``CTRL`` with the enable set to an enabled
context changes nothing. A ``FREQ0`` or ``RATE0`` write to a disabled context
becomes the start value of ``freq`` or ``rate`` at once.

Window and settings
-------------------

A window is 2^k processed observed samples, counted from the first processed
sample. ``wcnt`` counts them at S1. The first sample of each window (``wcnt``
= 0) copies every programmed setting into the active set at S1. The delay is
used at S1 by that same sample. The other active settings are read at the
stage that uses them, so samples of the previous window that are still in
flight read the new values. ``gain`` is read at S11, the loop shifts and
``aid`` at S12, and ``k`` and ``delay`` for the record at S13.

Tap position and the tap cache
------------------------------

At S1, for an observed sample of a started context, the reference position is
the 40-bit number (16 integer and 24 fraction bits, modulo 2^40)::

    p = (ocnt << 23) - (delay << 24) + tdrift + sext(tofs)

and ``k = p[39:24]``, ``mu = p[23:12]`` (unsigned, 12 bits). The sample needs
taps ``k-1``, ``k``, ``k+1`` and ``k+2``. S1 then updates::

    ocnt   <- ocnt + 1
    tdrift <- tdrift + sext(rate)
    nco    <- nco + freq
    wcnt   <- (wcnt == 2^k - 1) ? 0 : wcnt + 1

The nominal half reference sample per observed sample comes from ``ocnt``
alone, so ``tdrift`` holds only the accumulated rate and the tracked delay of
the record stays near the true delay.

The rotation angle of the sample is ``theta = nco + pofs``, with the ``nco``
and ``pofs`` values read at S1 before the update.

The cache holds the taps ``ctop - ccnt + 1`` to ``ctop``. With ``need = k + 2``
and ``d = wrap_16(need - ctop)``, S1 chooses at most one SRAM read:

* ``ccnt > 0`` and ``d = 0``: no read.
* ``ccnt > 0`` and ``1 <= d <= 4``: read tap ``ctop + 1``; ``ctop`` grows by
  one and ``ccnt`` by one, up to 4.
* otherwise (``ccnt = 0``, ``d < 0`` or ``d > 4``): restart. Read tap
  ``k - 1``; ``ctop = k - 1``, ``ccnt = 1``.

A tap ``j`` may be read only if it lies in the written window as seen at S1::

    0 <= wrap_16(ridx - 1 - j) < min(fill, 252)

The four-sample guard keeps port B away from the address that port A writes
while the read is in flight. If the chosen tap is outside the window, nothing
is read and ``ccnt`` becomes 0, while ``ctop`` still takes its new value.
The sample is *valid* if, after the update,
``ccnt = 4`` and ``ctop = need``. A sample that is not valid is a window
error: it counts in ``werr`` and changes neither the energies nor the loops.

Context ``c`` uses SRAM ``c mod 3``, address ``{c div 3, (rofs + j) mod 256}``.
The read data reach the cache at S4, which shifts the new tap in and hands
the four taps to the resampler. A restart shifts its tap in the same way, and
the older taps stay in the cache until they are shifted out, although
``ccnt`` no longer counts them.

Farrow resampler
----------------

Piecewise-parabolic, with alpha = 3/8, on each of I and Q separately. The taps
are ``xm = x[k-1]``, ``x0``, ``x1``, ``x2`` (16 bits each)::

    s  = x2 - x1 - x0 + xm                  (18 bits)
    c2 = (3 * s) >>> 3
    c1 = (x1 - x0) - c2
    t  = ((c2 * mu) >>> 12) + c1
    y  = sat_18(((t * mu) >>> 12) + x0)

Interpolation floor
~~~~~~~~~~~~~~~~~~~

The 4.5 MHz carrier fills 59 % of the reference Nyquist band, so the
parabolic resampler sets the error floor of the lane. The table gives the
interpolation error of a QPSK test carrier at 12 dB back-off
against a windowed-sinc reference, in band (within 2.25 MHz) and in total,
and the EVM that a perfect transmitter reads through the whole fixed-point
datapath at ``k`` = 12 with the loop settings below and a 20 ppm drift that
sweeps ``mu``.

.. list-table:: Interpolation error and EVM floor
   :header-rows: 1

   * - alpha
     - in-band error
     - total error
     - EVM floor
   * - 3/8
     - 2.20 %
     - 2.60 %
     - 2.95 %
   * - 7/16
     - 2.36 %
     - 3.01 %
     - 3.33 %
   * - 1/2
     - 3.56 %
     - 4.46 %
     - 4.84 %
   * - 0.398 (best on a 1/256 grid)
     - 2.09 %
     - 2.57 %
     -

The best value is within 0.1 point of 3/8, so alpha stays 3/8. Note that the
floor of about 3 % lies close to the 3.5 % EVM limit of 256QAM. You can repeat
the study with ``python3 model/analysis.py farrow``.

Rotator
-------

The quadrant is ``q = ((theta + 2^29) >> 30) mod 4`` and the residual angle is
``z = wrap_32(theta - q * 2^30) >>> 14`` (18 bits, a full turn is 2^18). The
pre-rotation sign-extends ``y`` to 20 bits and maps ``(x, y)`` to ``(x, y)``,
``(-y, x)``, ``(-x, -y)`` or ``(y, -x)`` for ``q`` = 0 to 3. Then twelve
iterations, ``i`` = 0 to 11, on 20-bit ``x`` and ``y``::

    if z >= 0:  x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]
    else:       x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]

with ``A[i] = round(atan(2^-i) * 2^18 / (2 pi))``:
32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163, 81, 41, 20.
The rotation grows the magnitude by 1.6468, which the two guard bits hold.

Gain, error and energies
------------------------

``gain`` is unsigned Q0.16 and includes the rotation's compensation of
0.6073::

    pred = sat_16((r * gain) >>> 16)        per component
    e    = obs - pred                       (17 bits)
    err  = eI^2 + eQ^2
    ref  = predI^2 + predQ^2

The 12-bit observed sample enters this step as ``obs = obs_in << 4``, so
both signals share the 16-bit scale and a ``GAIN`` of 0.6073 is unity.
Set ``GAIN`` to 0.6073 times the amplitude of the observed sample, scaled by
16, over that of the reference. The lane has no gain loop, so a mismatch adds
to the error energy, and 1 dB reads as about 12 % EVM.

Tracking loops
--------------

For a valid sample, at S12 with ``prev_pred`` read and then replaced by
``pred``, and with ``obs`` the observed sample scaled by 16::

    pd = eQ * sgn(predI) - eI * sgn(predQ)
    dI = predI - prev_predI,  dQ = predQ - prev_predQ
    td = eI * sgn(dI) + eQ * sgn(dQ)
    td = 0 if 2 * (obsI * sgn(predI) + obsQ * sgn(predQ)) + |predI| + |predQ| < 0
    pinc = rnd(sext32(pd) << 12, kpp)
    finc = rnd(sext32(pd) << 12, kip)
    oinc = rnd(sext32(td) << 12, kpt)
    rinc = rnd(sext32(td) << 12, kit) + ((finc * aid) >>> 16)

where ``sgn(0)`` is 1 and ``rnd(v, n)`` is ``(v + 2^(n-1)) >>> n`` for
``n > 0`` and ``v`` for ``n = 0``. The increments are rounded, not truncated,
because a truncated increment biases each integrator by half an LSB a sample,
and the timing loop would then hold the drift in ``tofs`` and report a
``rate`` tens of ppm off.

and at S13 (all 32-bit arithmetic wraps; ``rate`` keeps 24 bits)::

    pofs <- pofs + pinc
    freq <- freq + finc
    tofs <- tofs + oinc
    rate <- wrap_24(rate + rinc)

A window error leaves ``prev_pred`` and the loop fields unchanged.

The timing detector is held at zero for a sample whose phase error is past
about 120 degrees. Its mean output against the timing offset turns over with
the phase error, so without the hold the timing loop runs the wrong way while
the phase loop pulls in from near 180 degrees, and the two loops can settle
about 2.4 samples off the true delay with no restoring force left.

The detectors use the sign of the prediction, so the loop gains scale with the
signal level. For a 2 GHz carrier, ``LOOP`` = 0x10070800 (``kpp`` = 0,
``kip`` = 8, ``kpt`` = 7, ``kit`` = 16) and ``AID`` = 1 lock a beam within
2,000 observed samples. In a sweep of 72 cases (start phase 0, 1.5 and 3 rad,
fractional delay 0.2, 0.5 and 0.8, residual frequency 0, 30 kHz and ±60 kHz
with the matching drift, 10 dB and 18 dB back-off), each run with 100
waveforms of the carrier, every window after the first 1,792 samples reads
below 4 % in all 7,200 runs, at worst 3.95 %.
``AID`` = 1 is the nearest step to the exact coupling of 0.98 at 2 GHz, and
the timing loop tracks 30 ppm without it as well. A drift is given here as
the timing rate, positive when the delay shrinks. Because every shift rounds
toward minus infinity, the integral paths carry a bias of about half an LSB
per sample, which leaves the ``rate`` field about 32 ppm below the true drift
at these settings. The tracked delay of the record is not affected. You can
repeat the study with ``python3 model/analysis.py loops`` and the sweep with
``python3 model/analysis.py sweep --seeds 100``.

.. list-table:: Loop study, windows of 256 samples
   :header-rows: 1

   * - case
     - lock after (samples)
     - EVM
     - frequency read
     - tracked delay at the end
   * - ``FREQ0`` = 60 kHz, ``RATE0`` = 30 ppm preset, delay 5.62
     - 768
     - 2.63 %
     - 59,999 Hz
     - 5.251 (true 5.255)
   * - pull-in from 0 to 1 kHz, 0.5 ppm, delay 3.3
     - 768
     - 2.99 %
     - 1,000 Hz
     - 3.288 (true 3.294)
   * - pull-in to 20 kHz, 10 ppm, delay 3.5
     - 768
     - 2.51 %
     - 20,003 Hz
     - 3.375 (true 3.378)
   * - pull-in to 60 kHz, 30 ppm, delay 7.81
     - 1,280
     - 2.67 %
     - 60,000 Hz
     - 7.443 (true 7.445)
   * - pull-in to -60 kHz, -30 ppm, delay 7.19
     - 1,024
     - 2.69 %
     - -59,997 Hz
     - 7.549 (true 7.555)
   * - pull-in to 40 kHz, 20 ppm, 6 dB lower level
     - 1,024
     - 2.86 %
     - 40,000 Hz
     - 4.151 (true 4.157)

Accumulation and records
------------------------

At S13 a window's first sample starts the accumulators afresh, and every
sample adds its contribution (valid: ``err`` and ``ref``; window error: one
to ``werr``). The window's last sample then forms the record from the
accumulators including itself and from the loop fields after its update, and
increments ``seq``, so the first record of a context carries ``seq`` = 0.
If the hold register is still pending, the record is lost
and ``overrun`` is set; the next record that is kept carries the flag, which
then clears.

The hold register takes ``seq``, ``k`` and ``overrun`` at S13 and the
energies, ``werr`` and the loop fields at S14, from the context's own fields,
which hold the record sample's values in that cycle. The sender reads no word
of a record before the cycle after S14, so the words are those defined below.

Bits that the table below does not name are zero.

.. table:: Record words (64 bits, sent low half first)

   +------+------------------------------------------------+-------------------------+
   | word | bits 63..32                                    | bits 31..0              |
   +======+================================================+=========================+
   | 0    | ``seq`` (63..48), ``k`` (44..40),              | ``werr``                |
   |      | ``overrun`` (32)                               |                         |
   +------+------------------------------------------------+-------------------------+
   | 1    | bits 55..0: error energy                                                 |
   +------+--------------------------------------------------------------------------+
   | 2    | bits 55..0: reference energy                                             |
   +------+------------------------------------------------+-------------------------+
   | 3    | ``freq``                                       | ``rate``, sign-extended |
   +------+------------------------------------------------+-------------------------+
   | 4    | bits 39..0: tracked delay in 16.24 reference samples,                    |
   |      | ``(delay << 24) - tdrift - sext(tofs)`` with ``tdrift`` and ``delay``    |
   |      | read at S13                                                              |
   +------+------------------------------------------------+-------------------------+
   | 5    | ``seq`` (63..48)                               | ``pofs``                |
   +------+------------------------------------------------+-------------------------+
