Interface
=========

This chapter specifies what you see at the ports and registers of
``tqm_top`` and of its partition ``tqm_lane``. The arithmetic behind the
records is in the lane datapath chapter.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 8.695 ns (115 MHz) in function, 40 ns in scan shift and capture
     - everything but the APB slave
   * - ``pclk``
     - 20 ns (50 MHz), asynchronous to ``clk``; 40 ns in scan modes
     - APB slave

``rst_n`` (core) and ``presetn`` (APB) are active low. Each is asserted
asynchronously and released through a two-flop reset synchronizer in its own
domain. Each must be held low for at least 200 ns, which covers two cycles of
the slower clock plus the synchronizers and the APB handshake. Either reset
may be asserted alone at any time.

* While ``rst_n`` is low, and until its synchronizer releases, every lane
  sample is dropped, ``res_valid`` and ``irq`` are low, and every APB access
  completes with ``apb_pslverr`` = 1 and no effect. The APB domain keeps its
  state.
* While ``presetn`` is low, the APB slave holds ``apb_pready`` = 0 and drops
  any transfer in progress. A request already handed to the core domain is
  completed there exactly once, and its response is discarded. The core
  domain keeps its state.
* An access whose acknowledge is already crossing when ``rst_n`` falls may
  complete without error. It was performed before the reset, and its read
  data are undefined.

In test mode (``test_mode`` = 1) each synchronized reset is replaced by its
raw pin after the synchronizer, so that scan shift never resets a chain.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - edge
     - port
     - direction
     - clock
     - meaning
   * - west
     - ``obsL_valid``, ``obsL_sof``, ``obsL_beam[2:0]``, ``obsL_i[11:0]``, ``obsL_q[11:0]`` (L = 0..3)
     - in
     - clk
     - observed sample of lane L; ``beam`` is the context number
   * - east
     - ``refL_valid``, ``refL_sof``, ``refL_beam[2:0]``, ``refL_i[15:0]``, ``refL_q[15:0]``
     - in
     - clk
     - reference sample of lane L
   * - south
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[15:0]``, ``apb_pwdata[31:0]``
     - in
     - pclk
     - APB3 request
   * - south
     - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - pclk
     - APB3 response
   * - south
     - ``res_valid``, ``res_beam[4:0]``, ``res_word[2:0]``, ``res_data[63:0]``
     - out
     - clk
     - each record word as it is written into the results SRAM
   * - south
     - ``irq``
     - out
     - clk
     - ``IRQ_STATUS & IRQ_ENABLE`` is not zero
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in[71:0]``, ``scan_out[71:0]``
     - in, in, in, out
     - clk, pclk
     - scan; ``scan_out`` is low in function mode
   * - south
     - ``clk``, ``rst_n``, ``pclk``, ``presetn``
     - in
     -
     - clocks and resets

A lane link carries at most one sample per cycle and has no back-pressure.
A sample whose ``beam`` is ``CONTEXTS`` or more, or names a disabled context,
is dropped and counted in the lane's ``DROPS`` register.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - side
     - port
     - direction
     - meaning
   * - west
     - ``obs_valid``, ``obs_sof``, ``obs_beam[2:0]``, ``obs_i[11:0]``, ``obs_q[11:0]``
     - in
     - observed link
   * - east
     - ``ref_valid``, ``ref_sof``, ``ref_beam[2:0]``, ``ref_i[15:0]``, ``ref_q[15:0]``
     - in
     - reference link
   * - south
     - ``cfg_valid``, ``cfg_write``, ``cfg_addr[6:0]``, ``cfg_wdata[31:0]``
     - in
     - configuration access, one cycle each
   * - south
     - ``rsp_valid``, ``rsp_kind``, ``rsp_tag[6:0]``, ``rsp_data[31:0]``
     - out
     - record words and read data
   * - south
     - ``rsp_credit``
     - in
     - returns one credit
   * - south
     - ``busy``
     - out
     - the lane's root clock gate is open
   * - south
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - clock, reset and scan

Every partition port but ``clk``, ``rst_n``, ``scan_en`` and ``test_mode`` is
driven from a flop or received into a flop inside the partition.

Configuration link
~~~~~~~~~~~~~~~~~~

A cycle with ``cfg_valid`` = 1 is one access. A write (``cfg_write`` = 1)
takes effect in the lane one cycle later and has no response. A read returns
one ``rsp_*`` word with ``rsp_kind`` = 1, ``rsp_tag`` = the address and the
data. The top keeps at most one read outstanding per lane, and issues no
other access to that lane until the read data has arrived.

Response link
~~~~~~~~~~~~~

The lane sends a word only while it holds a credit. It holds four credits
after reset, spends one per word, and gains one for each cycle with
``rsp_credit`` = 1. The top returns a credit when it has taken the word out of
its four-word buffer, so no word is ever dropped. A read response goes before
any record word that is not yet started. Record words carry ``rsp_kind`` = 0
and ``rsp_tag = {context[2:0], word[2:0], half}``; a record is sent as its
twelve halves in order, word 0 low half first, and records of different
contexts are not interleaved. Pending records are taken in round-robin order
of contexts.
A record that the lane has begun to send when its context is disabled is
sent whole, even if none of its halves is on ``rsp_*`` yet. A pending record
that has not been taken yet, because another context's record is being sent,
is dropped.

The ``rsp_credit`` input flop and the credit counter run on ``clk`` ahead of
the lane's root clock gate. A credit that returns while the gate is shut is
therefore counted, however long the lane stays idle. The gate, and with it
``busy``, stays open until the last half of a record has been driven and
``rsp_valid`` has fallen again.

Reference link
~~~~~~~~~~~~~~

The reference link carries the modulator's samples at the rate at which they
are transmitted, after Doppler pre-compensation. The observed link carries
the same samples as they come back from the feedback channelizer, at twice
the rate. Both links therefore deliver reference samples at the same mean
rate, and the reference index that an observed sample needs stays a bounded
distance behind the index being written, while the delay between the links
drifts (up to 30 ppm). The timing loop follows the drift in ``rate`` and
``tdrift``. The taps ``k - 1`` to ``k + 2`` of every observed sample must lie
among the last 252 reference samples written, or the sample is a window error
(Lane datapath, section Tap position and the tap cache).

The counts of a context are zeroed only at its first marks after the enable
and then run on for as long as the context stays enabled. They wrap, and
every comparison between them is made modulo the count's width, so a wrap
has no effect on the records.

.. list-table:: Count widths
   :header-rows: 1

   * - count
     - width
     - wraps after
   * - ``ridx`` (reference index)
     - 16 bits
     - 2^16 reference samples (8.5 ms at 7.68 Msps)
   * - ``ocnt`` (observed count)
     - 17 bits
     - 2^17 observed samples (the same span)
   * - position ``p``
     - 40 bits, 16 integer and 24 fraction bits
     - 2^16 reference samples
   * - tap number ``ctop``
     - 16 bits
     - 2^16 reference samples

The tap choice compares ``k + 2`` with ``ctop``, and the window check
``ridx - 1 - j``, as ``wrap_16`` differences.

Lane registers
~~~~~~~~~~~~~~

``cfg_addr[6:4]`` selects the context (0 to ``CONTEXTS`` - 1) or, at 7, the
lane's own registers. Addresses not listed, and bits outside a register's
fields, read 0 and ignore writes.

.. list-table:: Per-context registers, ``cfg_addr[3:0]``
   :header-rows: 1

   * - offset
     - name
     - bits
     - reset
     - takes effect
   * - 0
     - ``CTRL``
     - 0: enable (rw); 2..1: state (ro): 0 disabled, 1 waiting for the reference mark, 2 waiting for the observed mark, 3 tracking
     - 0
     - at once
   * - 1
     - ``WINDOW``
     - 4..0: ``k``; a written value below 8 reads and acts as 8, above 20 as 20
     - 8
     - next window
   * - 2
     - ``GAIN``
     - 15..0: unsigned Q0.16
     - 0x9B78 (0.6073)
     - next window
   * - 3
     - ``DELAY``
     - 7..0: coarse delay in reference samples. Set it to the whole part
       of the true delay, from which the loops lock with the recommended
       ``LOOP`` and ``AID``.
     - 0
     - next window
   * - 4
     - ``LOOP``
     - 4..0 ``kpp``, 12..8 ``kip``, 20..16 ``kpt``, 28..24 ``kit``
     - 0x1818100C
     - next window
   * - 5
     - ``AID``
     - 15..0: signed aiding coefficient
     - 0
     - next window
   * - 6
     - ``FREQ0``
     - 31..0: start frequency, signed, turns x 2^32 per observed sample
     - 0
     - while disabled
   * - 7
     - ``RATE0``
     - 23..0: start timing rate, signed, reference samples x 2^24 per observed sample
     - 0
     - while disabled

.. list-table:: Lane registers, ``cfg_addr[6:4]`` = 7
   :header-rows: 1

   * - offset
     - name
     - meaning
   * - 0
     - ``DROPS``
     - samples dropped for a tag of ``CONTEXTS`` or more or a disabled context, 32 bits, saturating; a write clears it
   * - 1
     - ``INFO``
     - 3..0: ``CONTEXTS`` (read only)

APB register map
----------------

APB3, word addresses, 32-bit data. Every access takes at least the crossing
into the core domain and back, so ``apb_pready`` stays low for several
``pclk`` cycles. An address that is not listed completes with
``apb_pslverr`` = 1. Every top register but ``ID`` reads 0 after a core
reset.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - meaning
   * - 0x0000
     - ``ID``
     - ro
     - 0x7A4D_0001
   * - 0x0004
     - ``IRQ_ENABLE``
     - rw
     - bit 0: record written; bit 1: ACLR done or capture aborted
   * - 0x0008
     - ``IRQ_STATUS``
     - w1c
     - bit 0: a record's last word was written; bit 1: an ACLR measurement
       ended or a capture was aborted
   * - 0x000C
     - ``RES_NEW``
     - w1c
     - bit s: slot s received a complete record since the bit was cleared
   * - 0x0010
     - ``CAP_CTRL``
     - rw
     - 4..0: slot to capture; writing bit 8 = 1 arms a capture (reads as
       busy); writing bit 9 = 1 cancels a running capture (reads 0)
   * - 0x0014
     - ``CAP_STATUS``
     - ro
     - 0: capture running; 1: ACLR running; 2: results valid; 3: capture
       aborted
   * - 0x0020 to 0x0034
     - ``ACLR_*``
     - ro
     - in-channel, lower and upper adjacent energy, 64 bits each, low word first
   * - 0x1000 + 0x200 L + 4 a
     - lane L register ``a``
     - rw
     - the lane register at ``cfg_addr`` = ``a`` (L = 0..3, a = 0..127)
   * - 0x4000 + 8 w
     - results word ``w`` = ``{slot, word}``
     - ro
     - low half at 8 w; the high half at 8 w + 4 returns the value latched by the last low-half read
   * - 0x8000 + 4 n
     - capture sample ``n`` (0 to 1023)
     - ro
     - ``{q, i}`` sign-extended to 16 bits each; ``apb_pslverr`` = 1 while ACLR runs

Results
-------

Lane L's context c owns slot ``8 L + c``. The top writes each 64-bit record
word into the results SRAM at ``{slot, word}`` and drives it on ``res_*`` in
the same cycle. Words 6 and 7 of a slot are never written, and a word that
was never written reads undefined data. When word 5 of a
record is written, ``RES_NEW`` bit ``slot`` and ``IRQ_STATUS`` bit 0 are set.

The words of a record are written in ascending order, word 0 first and
word 5 last, and the next record of the slot starts only after word 5.
The results SRAM keeps its words across a core reset, so read a slot only
after ``RES_NEW`` has shown a record in it. A record can be replaced while
you read it, so read a slot as follows:

#. Read word 5, then words 4 to 1, and word 0 last, each as its low half
   followed by its high half.
#. Accept the record only if the ``seq`` fields of word 5 and word 0
   (bits 63..48) are equal. Otherwise read the slot again.

This order is safe because it runs against the write order. Word 5 is
written last, so when you read ``seq`` = s there, every word of record s is
already in place. If any word that you read after it came from a later
record, that record's word 0 was written before that word and therefore
before you read word 0, which then shows another ``seq``. The check relies
on ``seq`` not repeating within one read of a slot. It repeats only after
65,536 records of the slot, or when the context is disabled, which restarts
``seq`` at 0, so do not disable a context while its slot is being read.

Where requests meet
-------------------

* Results SRAM: a record word write and an APB read in the same cycle are
  ordered write first; the read waits one cycle.
* Records of four lanes: one word per cycle enters the SRAM, in round-robin
  order of lanes; a lane's own words keep their order.
* Capture and ACLR: an arm while a capture or ACLR runs is ignored, and a
  write with bits 8 and 9 of ``CAP_CTRL`` both set cancels and does not arm.
  An APB read of the capture SRAMs while ACLR runs completes with
  ``apb_pslverr`` = 1.
* Reference SRAM: port A writes only the address of the sample being written;
  port B reads only addresses inside the window with its guard, so the two
  ports never meet on one address.
* Record hold register: if a window ends while the previous record of that
  context is still pending, the new record is lost and ``overrun`` is set in
  the next one.
