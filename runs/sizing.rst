Sizing run
==========

The number of beam contexts per lane (``CONTEXTS``) was set from the first
synthesis of the partition, as the plan asks: the value whose cell count
comes nearest the estimate of 18,000 cells, taking the largest where several
lie within 5% of it.

What was run
------------

* ORFS synthesis of ``tqm_lane`` at ``CONTEXTS`` = 6 (``make lane-synth``,
  ABC_AREA = 1, hierarchical, slow-corner Liberty), on the lane RTL of commit
  6022769.
* Generic Yosys synthesis (``synth -flatten``, SRAMs and clock gate cells as
  black boxes) of the same RTL at 4, 5 and 6 contexts.

.. list-table:: Lane size by context count
   :header-rows: 1

   * - CONTEXTS
     - generic cells
     - flops
     - mapped cells (ORFS)
   * - 4
     - 53,460
     - 6,146
     - not run
   * - 5
     - 58,816
     - 7,221
     - not run
   * - 6
     - 63,929
     - 8,294
     - 76,688 (6,660 of them buffers), 8,150 flops

Decision
--------

No value lies within 5% of 18,000, so the nearest is taken: ``CONTEXTS`` = 4.
Two other bounds point the same way. The size bar of the locked limits is
1.5 x 36,000 = 54,000 synthesized cells, which six contexts exceed. Sixteen
scan chains of at most 400 flops hold 6,400 flops, and six contexts need
8,150. Four contexts give 16 beams over the four lanes, against 24 planned.

The partition is about three times its estimate at every context count. The
largest units at six contexts were the tracking loops (17,693 cells), the
accumulators and record hold registers (12,715 cells, 2,701 flops), the
sequencer (10,664) and the Farrow resampler (7,991). The estimate is not
met, and no function was cut or padded to move the count. The next synthesis
after the area work on the multipliers records the mapped count at four
contexts here.
