Scan shift through the top's chains
===================================

The top has 72 scan chains: its own eight, from ``scan_in[7:0]`` to
``scan_out[7:0]``, and each partition's sixteen, which run through the top
on ``scan_in`` and ``scan_out[8 + 16L +: 16]``. ``scripts/scan_shift.py``
shifts a pattern through every chain of a netlist written from the
databases, with each partition's own netlist inside the top, and holds each
chain's length to the level's stitch report (commit 4f06c26). Before that
commit the script took no stitch report, and CI shifted only the stitched
partition's sixteen chains.

Stitched top
------------

The shift ran on a stitched top of commit 9ac2888 with its stitched
partition (``make lane-stitch top-stitch LANE_VIEW_DIR=views``, 842 s)::

    python3 scripts/scan_shift.py --odb <build>/tqm_top/9_stitched.odb \
      --odb <build>/tqm_lane/9_stitched.odb --top tqm_top

=========================  ==========================================
run                        result
=========================  ==========================================
clean                      PASS, 72 chains shift and match their
                           definitions; the top's 8 hold 2,655 flops
                           (six of 366, one of 364, one of 95 on
                           ``pclk``), the 64 partition chains 397 each;
                           28,063 flops, 2,112 cycles at 40 ns, 833 s
``scan_shift_top_cut``     caught: top chain 6 broken, 71 of 72 shift
``scan_shift_skip``        caught: chain 20 (``u_lane0`` chain 12) 396
                           flops against 397
top without partition      FAIL: no netlist defines ``tqm_lane``
=========================  ==========================================

CI now shifts the stitched top that it builds for ``make flow-faults``.

Routed partition
----------------

On the routed partition of run lane-c4-route-i (``final.odb``, build l2) the
shift passes: 16 chains of 397 flops, 6,352 flops, 2,112 cycles, 105 s.

What is open
------------

``make signoff`` runs the shift on the routed top (step
``scan-shift-top``), see below. The check
covers each chain's continuity and length, not the order of its flops: two
swapped partition chains of the same length would pass.

Routed top
----------

On the final databases of run top-c4-route-k and its partition
lane-c4-route-i (commit 3bea22b, build l2), with the same command on
``final.odb`` of both levels and their stitch reports, the check passes: 72
chains shift and match their stitch reports, 28,063 flops, longest 397,
2,112 cycles, 606 s.
