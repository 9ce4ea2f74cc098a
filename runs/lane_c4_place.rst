Four-context partition placement
================================

The partition was taken through detailed placement at ``CONTEXTS`` = 4 on
commit 9dc0074, in a fresh clone, by ``make lane-place lane-check
lane-timing`` (run lane-c4-place). Synthesis took 361 s and global placement
501 s on four threads.

The floorplan check passed every item::

    PASS  utilization    51.0% placed, allowed 46.9% to 55.0%
    PASS  aspect         core 2118.7 x 1326.8 um, 1.597:1 (target 1.6 +- 0.05)
    PASS  macros         3 memories inside the core, on grid, R0 north and MX south, pins facing the centre
    PASS  pin-sides      186 pins: obs_* west, ref_* east, the rest south
    PASS  scan           6093 scan flops for 6093 flops in synthesis, 0 left plain

Timing is far from met::

    wns -7.410 ns, tns -9203.07 ns
    u_loops    936  -2213.45  -7.410  u_gain/pred_q[15] -> u_loops/aided_sum_13[35]
    u_seq      973  -2672.96  -6.881  u_seq/tap_context[2] -> u_seq/s1_k[15]
    u_refbuf   125   -126.39  -6.547  u_seq/tap_context[2] -> u_refbuf/rd_addr[3]
    u_accum   1731  -3361.05  -5.787  u_track/s13_context[0] -> u_accum/hold[639]
    u_farrow   119   -214.47  -4.479  u_track/s4_context[2] -> u_farrow/c2_5[15]
    u_rotator  202   -381.74  -3.969  u_rotator/dir9[6] -> u_rotator/y10[18]

Diagnosis. The same stages read 7.7 to 8.7 ns from the netlist alone, so
placement adds 4 to 7 ns of wire and fan-out delay. The worst paths start at
the pipeline's context number (``tap_context``, ``s13_context``,
``s4_context``), which selects among per-context registers spread over a core
of 2.1 x 1.3 mm, and the partition at 64,674 cells is about three times its
estimate, which stretches every wire. The flow runs ``repair_design`` but no
``repair_timing`` yet, and the reset net is not buffered, so reset recovery
paths also fail by up to 0.87 ns.

What follows: decode the context once per stage into one-hot enables that are
registered and replicated next to their registers, timing repair in the flow,
and area work on the record hold registers and the sender's record mux. Not
run: clock tree, routing, hold, and any corner but the slow one.

Second run
----------

Run lane-c4-place-b took the partition through placement again on commit
3753201, with two changes. The lane RTL of commit a3be0e1 adds folded squarers
and carry-save energy words, and takes the context decode out of the S0
position path. The flow of commit f454ec1 lets the placer keep its own
buffering and gives the reset tree 70% of the cycle.

.. list-table::
   :header-rows: 1

   * - figure
     - lane-c4-place
     - lane-c4-place-b
   * - WNS
     - -7.41 ns
     - -2.17 ns
   * - TNS
     - -9,203 ns
     - -928 ns
   * - worst module
     - u_loops
     - u_rotator (``dir10[9]`` to ``r_i[19]``)
   * - reset recovery
     - -0.87 ns
     - +0.08 ns

The goal of -0.43 ns is still missed. On every failing path the cells alone
take 9.5 to 10.3 ns of the 8.1 ns available, and buffers on the context
select add 1 to 2.6 ns. The rotator's vector stages, the context-selected
tap address and the ``finc * aid`` stage are the next RTL work. With these
views the top meets timing after placement (WNS +0.50 ns, run top-c4-place).
