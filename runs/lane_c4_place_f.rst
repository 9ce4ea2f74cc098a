Partition placement with the S12 energy rework
==============================================

In run lane-c4-route-e the partition placed at -0.854 ns, and the worst
path in every stage was the S12 error energy into ``u_loops`` ``s13_err``.
These runs change how S12 forms that energy and the aided product of the
rate loop, without the carry chains that lay ahead of their multiplier rows,
and place the partition again. Each ran ``make lane-timing`` in one build
folder (``BUILD=build/s13``), one after the other, except run
lane-c4-place-f2, which had a folder of its own. Figures are at the slow corner with the grade
derates, uncertainty, ideal clocks and placement parasitics.

Cause
-----

A fresh run of the RTL of commit 4d87291 (run lane-c4-place-f0, three
threads a stage) repeats the placement of run lane-c4-route-e exactly
(-0.854 ns, TNS -78.44 ns). Its worst path, ``u_gain`` ``pred_i_positive``
to ``u_loops`` ``s13_err[53]``, spends its time in this order:

=========================================================  ========
part of the path                                           ends at
=========================================================  ========
flop and buffers                                           0.65 ns
borrow chain of ``obs - pred`` to the error's sign         5.14 ns
sign's fan-out to the 16 bits of the magnitude             5.71 ns
square's rows and six levels of 3:2 compressors            8.94 ns
=========================================================  ========

The next group, ``u_loops`` ``aided_13`` at -0.845 ns (93 endpoints, 61
stages), has the same shape: the phase detector's 18-bit carry chain and
its sign's fan-out, then the narrowing shift, then the radix-4 rows of
``finc * aid``. A chain of ten rebuffer cells from the setup repair adds
1.1 ns to it. Below these, the placed report lists ``u_loops``
``tofs_step`` at -0.277 ns and ``u_seq``, ``u_rotator`` and ``u_accum``
between -0.24 and -0.12 ns::

    wns -0.854 ns, tns -78.44 ns
    u_loops     146  -76.35  -0.854  46  u_gain/pred_i_positive -> u_loops/s13_err[53]
    u_seq         3   -0.53  -0.236  48  u_seq/s0_beam[2] -> u_seq/s1_k[12]
    u_rotator     9   -0.78  -0.187  50  u_rotator/dir10[9] -> u_rotator/r_i[16]
    u_accum      11   -0.57  -0.125  39  u_accum/werr_select[2] -> u_accum/g_context[3].werr_q[20]

Change
------

The error energy is now formed as ``(16s - p)^2 = 256 s^2 - 32 s p + p^2``
for the observed sample ``s`` and the prediction ``p``. S12 reduces the
rows of ``256 s^2 - 32 s p`` for both components, with ``2^33`` added so
that every row stays non-negative, to one carry-save pair in a single tree.
The cross rows take radix-4 digits of ``-s``, which come from the sample's
flop alone, so the prediction passes one select into the rows. The squares
of the prediction are the reference pair that S12 forms already. S13 adds
the error pair and the reference pair to the accumulator in the same 3:2
steps as before, and ones above bit 33 of the first reference word take
back the ``2^33``. No subtraction, absolute value or sign fan-out is left on
the path.

The phase detector's two carry-save words are kept with their signs
extended, so each is an exact signed number. Each word is shifted by
``narrow`` and multiplied by ``aid`` alone, and the carry out of the bits
that the shift drops joins the rounding bit as one row of 0, 1 or 2 times
``aid`` after the tree. The product no longer waits for the detector's
carry chain.

A first placement of these two changes (run lane-c4-place-f1, RTL of commit
2f151b4, two threads) read -8.86 ns after the design repair and -4.40 ns
after the first setup repair, at ``u_accum`` ``err_e_q``. The error sum now
read the ``s13_ref`` flops that the reference sum reads, and its 53-bit
carry chain lay on long wires (0.07 to 0.14 pF a stage). The error energy
alone (run lane-c4-place-f2, RTL of commit 8c63440, one thread), which
shares those flops in the same way, read -12.76 ns and -7.11 ns at the same
points, at ``u_accum`` ``ref_e_q``. Words 2 and 3 of ``s13_err`` now carry
an inverted copy of the reference pair, so the two sums at S13 read flops
of their own as before (commit 234c212), and that placement repairs to
-0.14 ns. Three placements do not prove the cause, since this partition's
placement also moves between netlists for other reasons. Runs f1 and f2
were stopped in their repair stage.

The bench and the mutants are in the Verification chapter, section Error
energy and aided product at S12.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - lane-c4-place-f0 (4d87291)
     - lane-c4-place-f3 (234c212)
   * - threads a stage
     - 3
     - 2
   * - worst slack after the design repair
     - -3.10 ns
     - -2.05 ns
   * - placed WNS
     - -0.854 ns
     - -0.383 ns
   * - placed TNS
     - -78.44 ns
     - -7.19 ns
   * - failing endpoints
     - 179
     - 79
   * - worst path
     - ``u_loops/s13_err[53]``, 46 stages
     - ``u_accum/g_context[0].ref_e_q[7]``, 66 stages
   * - standard cells after repair
     - 64,486 cells, 926,168 um2
     - 66,741 cells, 945,625 um2
   * - synthesized area of the partition, memories in
     - 1,218,615 um2
     - 1,248,955 um2

Of the 30,341 um2 that synthesis adds, the error energy takes 7,261 um2, the
aided product 16,418 um2 and the copy of the reference pair 6,662 um2. The
area counts are Yosys's ``stat`` on each synthesized netlist with the slow
Liberty files.

The placed figures after the change::

    wns -0.383 ns, tns -7.19 ns
    u_accum      53   -6.03  -0.383  66  u_accum/ref_select[3] -> u_accum/g_context[0].ref_e_q[7]
    u_loops       9   -0.55  -0.126  34  u_track/s12_i[1] -> u_loops/s13_err[23]
    u_seq         5   -0.27  -0.081  53  u_seq/tap_select[0] -> u_seq/s1_k[15]
    u_rotator     9   -0.28  -0.069  54  u_rotator/dir10[9] -> u_rotator/r_i[18]

The worst path is now a repair artifact. The second setup repair of
``flow/scripts/place_repair.tcl``, which runs after the rebuffer chains are
taken out, strung 43 ``sg13g2_buf_1`` rebuffer cells in series on it (4.9
ns of its 8.48 ns). The S13 reference sum without them has several
nanoseconds to spare. ``aided_13`` no longer fails. The energy path reads
-0.126 ns, now from the observed sample's flop through the select and the
tree.

Clock tree and global route
---------------------------

The placed database of run lane-c4-place-f3 went on through scan stitching,
the clock tree and global route (``make lane-groute``, two threads a stage,
462 s for the tree and 122 s for global route). Global route ended with no
overflow and no antenna violation.

.. list-table::
   :header-rows: 1

   * - figure
     - lane-c4-route-e
     - lane-c4-place-f3
   * - setup after the tree
     - -0.89 ns, TNS -93.1 ns
     - -0.64 ns, TNS -30.6 ns
   * - hold after the tree
     - +0.06 ns
     - +0.08 ns
   * - cells after the tree
     - 68,495, 1,053,560 um2
     - 71,109, 1,079,974 um2
   * - setup at global route
     - -1.64 ns, TNS -276 ns
     - -1.28 ns, TNS -148 ns
   * - hold at global route
     - -0.16 ns
     - -0.51 ns

At global route the S12 and S13 paths of the two units no longer lead.
The worst group is ``u_seq`` ``s1_k`` from ``tap_select[2]`` (-1.28 ns, 65
stages), followed by the rest of the S1 tap select and the rotator. The
settings that S10 and S11 read from ``u_seq`` come next, since they start at
the same flop::

    -1.281   15  65  u_seq/s1_k[*]                      <- u_seq/tap_select[2]
    -0.826   64  61  u_seq/g_context[*].ctop_q[*]       <- u_seq/tap_select[2]
    -0.726   12  72  u_rotator/y10[*]                   <- u_rotator/turn9[6]
    -0.719    5  50  u_loops/scale[*]                   <- u_seq/tap_select[2]
    -0.606    6  51  u_gain/double[*]                   <- u_seq/tap_select[2]
    -0.425    1  47  u_loops/s13_ref[*]                 <- u_gain/pred_i[15]
    -0.406   16  61  u_loops/tofs_step[*]               <- u_track/s12_i[0]
    -0.370   39  57  u_accum/g_context[*].ref_e_q[*]    <- u_accum/g_context[2].ref_e_q[1]
    -0.363   39  55  u_loops/aided_13[*]                <- u_gain/pred_i_positive
    -0.306   13  51  u_loops/s13_err[*]                 <- u_track/s12_i[7]

The columns are slack (ns), endpoints and stages. Hold at global route
misses at ``scan_in[4]`` into ``u_accum`` ``g_context[0].seq_q[0]``
(-0.51 ns), a port path whose capture clock arrives 3.40 ns after the edge.

Not run or open
---------------

* Detailed route, the ECO rounds, views and sign-off have not run on this
  RTL, and the top has not been placed against it.
* Three paths of the two units could take the same kind of change and
  were not changed: ``scale`` could be formed at S12 from the registered
  ``kip``, since only S13 uses it. ``tofs_step`` waits for a carry chain
  and the compare of the prediction's steps before its shift, and
  ``s13_ref`` for the fan-out of the prediction's sign before the square's
  rows. The S11 settings paths spend most of their time in ``u_seq``.
* The same RTL has not been placed at three threads, so the gain is from
  two placements at different thread counts. The placement of this
  partition moves by nanoseconds between netlists (run lane-c4-place-f1
  above, and runs lane-c4-place-c5 and lane-c4-place-x1), so one
  placement of each RTL does not bound the spread.
* Recovery from ``rst_n`` into ``u_accum`` misses by under 5 ps after
  placement (reported as 0.00 ns), against +0.55 ns in run
  lane-c4-place-f0. The tree stage sizes the reset tree afterwards.
