Constraints
===========

Each level has one SDC per mode, and every SDC sources the grade set-up
script, which applies the derates, transition limits and clock uncertainty of
the corner being timed. The flow, the views of the partition and sign-off read
the same files.

==========  ================================  ===============================
mode        partition                         top
==========  ================================  ===============================
func        ``constraints/tqm_lane.func``     ``constraints/tqm_top.func``
shift       ``constraints/tqm_lane.shift``    ``constraints/tqm_top.shift``
capture     ``constraints/tqm_lane.capture``  ``constraints/tqm_top.capture``
==========  ================================  ===============================

The files end in ``.sdc``. Each is laid out in the same order: clocks, case
analysis, grade set-up, drivers and loads, then the ports interface by
interface, and the exceptions last.

Modes
-----

The modes are set by case analysis on the test pins, as the plan's table of
modes and clocks gives them. In function mode both pins are low. In shift
mode both are high, and in capture mode ``test_mode`` is high and
``scan_en`` low. ``clk`` and ``pclk`` keep their names in every mode and at
both levels, and ``pclk`` exists at the top only.

In shift mode the tester pulses ``clk`` and ``pclk`` from one source at
40 ns, so the shift SDC times paths between them like any other. In capture
mode each domain gets a capture pulse of its own, one domain per pattern, and
the pattern generator masks the flops that take data from the other domain.
The two trees are far apart at the crossing (``clk`` reaches ``u_cross`` about
6.5 ns after ``pclk`` reaches ``u_apb``), so a shared capture pulse would let
the core side take request data that the same pulse had just launched. In
function mode the two clocks are unrelated, and their crossings are bounded
instead (see Exceptions).

Grade set-up
------------

``constraints/grade.tcl`` reads the corner from the Tcl or environment
variables ``SIGNOFF_CORNER`` and ``SIGNOFF_ROLE``, which sign-off sets for
each session. The flow sets the same three variables (``SIGNOFF_MODE`` too),
and by default times at the slow corner in function mode. Reading an SDC with
no corner set is an error, so that no session is timed without derates.

.. list-table::
   :header-rows: 1

   * - corner
     - cell delay, late
     - cell delay, early
     - net delay, late and early
   * - slow_1p08V_125C
     - 1.1235 (1.05 x 1.07: variation and end of life)
     - 0.95
     - 1.05 and 0.95
   * - typ_1p20V_25C, fast_1p32V_m40C
     - 1.05
     - 0.95
     - 1.05 and 0.95

Hold is therefore checked on aged cells at the slow corner and on fresh cells
at the fast one. The script also sets a maximum transition of 0.8 ns on data
and 0.4 ns on clock paths, and clock uncertainty of 0.25 ns setup and 0.05 ns
hold on ``clk``, and 0.6 ns setup and 0.05 ns hold on ``pclk``.

Drivers and loads
-----------------

Every input is driven by sg13g2_buf_2 and every output loaded with 25 fF, at
both levels. While the partition's timing views are written, its clock port
is left undriven: ``write_timing_model`` would otherwise add the driver's
delay to every arc of the view.

Port delays count from the mean clock arrival at the port registers. Each SDC
sources sign-off's ``sdc.tcl`` after its clocks, case analysis and loads, and
passes ``[at_mean_arrival clk]`` (or ``pclk``) to every ``set_input_delay``
and ``set_output_delay``. Before the clock tree is built this gives the bare
clock, so the same files serve the flow's placement stages.

Top ports
---------

All minimum delays are 0.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - func
     - shift and capture
   * - ``obs*`` in
     - clk
     - 3.75 ns
     - 16 ns
   * - ``ref*`` in
     - clk
     - 3.3 ns
     - 16 ns
   * - ``apb_*`` in and out
     - pclk
     - 8 ns
     - 16 ns
   * - ``res_*``, ``irq`` out
     - clk
     - 4.2 ns
     - 16 ns
   * - ``scan_in*`` in, ``scan_out*`` out, but chain 7
     - clk
     - 1.739 ns (20%)
     - 16 ns (40%)
   * - ``scan_in[7]`` in, ``scan_out[7]`` out
     - pclk
     - 4 ns (20%)
     - 16 ns (40%)
   * - ``rst_n``, ``presetn`` in
     - clk, pclk
     - 0, with a bound
     - 0, with a bound

In the scan modes every data port has 40% of the 40 ns period outside the
chip, which leaves 24 ns to the chains. In function mode the scan pins keep
20% of the cycle outside, so that the wires from the south edge to the far
partitions fit in what remains. ``test_mode`` and ``scan_en`` need no delay,
since case analysis holds them in every mode.

A chain never crosses a clock domain, and the top's chain 7 holds the
flops of the APB slave. Its two pins therefore count from the mean arrival of
``pclk``. The tree of ``clk`` is balanced to the partitions' latency and is
far longer than that of ``pclk``, so timed against ``clk``, ``scan_out[7]``
would miss hold by the difference in both scan modes.

The reset pins take their delay of 0 against the bare clock, without a
reference pin. Their bound ignores the latency of the capture clock, so it
must ignore the latency on the launch side as well, and it then limits the
delay from the pin to the last reset pin it reaches.

Partition ports
---------------

Every partition port but ``clk``, ``rst_n``, ``scan_en`` and ``test_mode``
starts or ends at a flop inside the partition, and the flop at the other end
is in the top. The two levels share the cycle evenly: each input has an input
delay of 50% of the period and each output an output delay of 50%, so the
partition keeps half of the cycle and the top's flop, wires and buffers the
other half.

.. list-table::
   :header-rows: 1

   * - ports
     - func (8.695 ns)
     - shift and capture (40 ns)
   * - ``obs_*``, ``ref_*``, ``cfg_*``, ``rsp_credit`` in
     - 4.348 ns
     - 20 ns
   * - ``rsp_*``, ``busy`` out
     - 4.348 ns
     - 20 ns
   * - ``scan_in*`` in, ``scan_out*`` out
     - 4.348 ns
     - 20 ns
   * - ``rst_n`` in
     - 2.609 ns (30%)
     - 12 ns (30%)

The partition's ``rst_n`` comes from the top's core reset synchronizer in
function mode and from the raw pin behind the test mux in the scan modes, so
inside the partition it is an ordinary input with a budget, and its
recovery and removal checks stay timed. Its tree reaches every flop of the
partition, so the partition keeps 70% of the cycle for it, and the top's
synchronizer output must reach the four partitions within 30%.

The path from a top scan pin to a partition's first scan flop is split 40%
outside, 10% in the top and 50% in the partition in shift mode, and the path
from a partition's last scan flop to a top scan pin is split the same way.

The partition's timing views are written in function mode, where each
``scan_out`` bit is the AND of its chain's last flop and ``test_mode`` and
therefore low. The views carry no arc to ``scan_out``. In function mode the
top's SDC holds the 64 pins ``u_lane*/scan_out`` low by case analysis, as the
partition does. In the scan modes nothing launches at those pins, so the top
outputs ``scan_out[71:8]`` stay unconstrained there until the views include
the arc from ``clk``. An input delay on the inner pins would stand in for
it, but sign-off rejects any input delay on an inner pin. Once the arc is
there, the top keeps 10% of the scan period (4 ns) from the partition pin to
its scan output, with 40% outside and 50% in the partition.

The sign-off configuration of the partition holds its ports to the same split
as a share of the period of the delay's clock (30% for ``rst_n``, 50% for the
rest), so that the figure follows the mode.

Exceptions
----------

Each exception stands in the SDC with its reason right above it.

.. list-table::
   :header-rows: 1

   * - exception
     - where
     - reason
   * - ``set_case_analysis`` on ``test_mode`` and ``scan_en``
     - every SDC
     - selects the mode
   * - ``set_case_analysis 0`` on ``u_lane*/scan_out``
     - top, func
     - each partition holds its scan outputs low while ``test_mode`` is low,
       which its timing view does not show
   * - ``set_max_delay 8.695 -ignore_clock_latency`` from ``rst_n`` and
       ``presetn``
     - top, every mode
     - the resets are asserted at any time and released through their
       synchronizers (in test mode the raw pins reach the flops), so they
       get a bound of one core cycle instead of a budget
   * - ``set_false_path -hold`` from ``rst_n`` and ``presetn``
     - top, every mode
     - a reset edge has no clock to hold against
   * - ``set_max_delay 8.695 -ignore_clock_latency`` between ``pclk`` and
       ``clk``, both ways
     - top, func
     - the APB slave and the core are unrelated and meet only through
       synchronizers, so each direction is bounded by one core cycle
   * - ``set_false_path -hold`` between ``pclk`` and ``clk``, both ways
     - top, func
     - hold has no meaning between unrelated clocks
   * - ``set_max_delay 8.695 -ignore_clock_latency`` and
       ``set_false_path -hold`` between ``pclk`` and ``clk``, both ways
     - top, capture
     - each domain is pulsed in a capture pattern of its own, and the pattern
       generator masks what crosses, so nothing launched on one clock is
       captured on the other; the crossings keep the bound of function mode
   * - ``set_false_path -hold`` between ``pclk`` and ``clk``, both ways
     - top, shift
     - every flop takes its scan input and no chain crosses between the two
       clocks, so no path between them is captured. The kit's scan flops
       keep the hold check on ``D`` whatever ``scan_en`` holds.

   * - ``set_false_path`` from the ``err_e_q``, ``ref_e_q`` and ``werr_q``
       sums of each context in ``u_accum`` to the same sums of every other
       context
     - partition, func
     - a context's sums load only when the S13 decodes select that context,
       or are cleared, so the sums of another context never reach them; the
       assertion at the end of ``tqm_lane_accum`` checks the decodes in every
       cycle with a sample at S13, in every bench run. The same cells stay
       timed in capture mode, where the scan load sets the decodes freely

No clock group is used, and no crossing between clocks has a full false path,
so every crossing keeps a bound. Besides the case analysis, the partition's
function-mode SDC holds only the false paths between context sums.

Sign-off configuration
----------------------

The partition's configuration names the three SDCs as its modes and holds its
ports to their shares of the period. The top's adds 20% for the scan pins in function
mode and 40% for every port in the scan modes. Both list the scan ports as
inserted in layout, with ``scan_en`` held low for the functional comparisons.
The top's configuration also allows ``apb_paddr[1:0]`` as unread inputs,
since APB addresses are word addresses and the slave ignores the byte offset.

The top declares ``clk`` and ``pclk`` related. This holds only where an SDC
times them together, which is in shift mode, so their paths there are judged
by timing and not as crossings. In function and capture mode they stay
unrelated, and the crossings below are listed for both.
The top lists its crossings:

.. list-table::
   :header-rows: 1

   * - scheme
     - from
     - modes
   * - reset
     - ``rst_n``, ``presetn``
     - func
   * - other (test bypass)
     - ``rst_n``, ``presetn``
     - shift, capture
   * - synchroniser
     - ``u_apb/req``
     - func, capture
   * - synchroniser
     - ``u_cross/ack``, ``u_cross/core_up``
     - func, capture
   * - qualified
     - ``u_apb/req_write``, ``req_addr``, ``req_wdata``
     - func, capture
   * - qualified
     - ``u_cross/rsp_rdata``, ``rsp_err``
     - func, capture
   * - other (partition scan outputs)
     - ``u_lane*/scan_out`` to ``scan_out``
     - capture

Errors in the constraints
-------------------------

The flow reads each SDC so that any query that matches nothing (a port, pin,
cell, net, clock or library cell) stops the stage with an error, where plain
OpenSTA would only warn. Every stage that reads constraints then runs
``check_setup`` and stops on any unconstrained endpoint, unclocked register or
input without a delay. Scan outputs are the only exception until the chains
are stitched, because no flop drives them yet.

``make flow-faults`` plants faults in a copy of the partition's stages and
expects each one to stop with its own message:

===================  ======================================  ==================================
fault                planted by                              stops with
===================  ======================================  ==================================
unmatched name       an SDC that names ``rsp_valid_late``    ``get_ports ... matches nothing``
unconstrained ports  an SDC with the clock alone             ``check_setup: ... untimed``
illegal macros       a 0.9:1 core                            ``illegal macro placement``
loose supply         no global connection for ``VDDARRAY!``  ``supply pins are unconnected``
===================  ======================================  ==================================

The planted inputs are in ``tests/cases/flow``.
