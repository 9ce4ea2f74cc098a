Hand-off
========

The block is handed to chip integration as the top's layout with its views,
the partition's views for flat analysis, the constraints by mode and corner,
and the grade set-up script that every constraint file sources. ``make
handoff`` collects them under ``build/pnr/handoff`` from the routed
databases, one folder for each level, and ``make signoff`` builds the same
from a clean checkout and then runs sign-off on both levels and the project's
own checks. Nothing in a level's folder refers to a file outside it.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tqm_top/final.gds``, ``tqm_lane/final.gds``
     - layout, the partition's cells referenced from the top's GDS
   * - ``tqm_top.lef``, ``tqm_lane.lef``
     - abstracts, pins and obstructions of every routing layer
   * - ``*_slow_1p08V_125C.lib``, ``*_typ_1p20V_25C.lib``, ``*_fast_1p32V_m40C.lib``
     - timing views, each written in a session with only its corner loaded,
       from the extracted parasitics of that corner; the grade's derates are
       in the check arcs, and the delay arcs are left for the level above to
       derate as cells
   * - ``tqm_top.v``, ``tqm_lane.v``
     - routed netlists without fill cells
   * - ``*_CORNER.spef``
     - extracted parasitics, one file per corner
   * - ``LEVEL.MODE.CORNER.sdc``
     - constraints of each mode (``func``, ``shift``, ``capture``) at each
       corner, with numeric port delays
   * - ``grade.tcl``
     - derates, transition limits and clock uncertainty by corner

Parasitics
----------

The views and the SPEF files are extracted the way sign-off extracts the
layout. The flow's extraction rules are nominal, and each corner scales them
as follows.

.. list-table::
   :header-rows: 1

   * - corner
     - RC
     - capacitance
     - wire resistance
   * - slow_1p08V_125C
     - maximum
     - 1.12 x nominal
     - nominal
   * - typ_1p20V_25C
     - nominal
     - nominal
     - nominal
   * - fast_1p32V_m40C
     - minimum
     - 0.88 x nominal
     - nominal

Every via takes the resistance of the kit's technology LEF (20 ohm a cut on
Via1 to Via4). The flow keeps the table in one place
(``rc_capacitance_scale`` in ``flow/scripts/parasitics.tcl``), which the
extraction of the repair rounds, the views and the flat timing script all
read.

Derates
-------

Every constraint file sources the ``grade.tcl`` in its own folder, which
applies the derates below for the file's corner. Each hand-off file names its
corner itself (it sets ``SIGNOFF_CORNER`` and ``SIGNOFF_ROLE``), so read the
file of the corner that you time. The project's own constraint files take the
corner from those variables and stop when neither is set.

.. list-table::
   :header-rows: 1

   * - corner
     - cell delay, late
     - cell delay, early
     - net delay, late and early
   * - slow_1p08V_125C
     - 1.1235
     - 0.95
     - 1.05 and 0.95
   * - typ_1p20V_25C, fast_1p32V_m40C
     - 1.05
     - 0.95
     - 1.05 and 0.95

The late cell derate at the slow corner is 5% on-chip variation times 7% for
fifteen years of ageing (1.05 x 1.07), so setup and hold at that corner are
judged on aged cells and hold at the fast corner on fresh cells. The timing
views are written with these derates in force. When you time the top flat with the
partition's netlist and parasitics, apply ``grade.tcl`` once for the whole
design and use the views only for comparison.

The script also sets a maximum transition of 0.8 ns on data and 0.4 ns on
clock paths, and clock uncertainty of 0.25 ns setup and 0.05 ns hold on
``clk`` (115 MHz) and 0.6 ns setup and 0.05 ns hold on ``pclk`` (50 MHz).

Port delays
-----------

The project's constraint files count every port budget from the mean clock
arrival at the block's registers, through a helper of the sign-off tool that
names a register clock pin as the reference. Chip integration has neither the
helper nor those pins in a timing view, so each hand-off file gives the port
delays as numbers that count from the clock edge at the block's clock port.
The number is the budget moved by the clock's mean arrival at that corner:

.. list-table::
   :header-rows: 1

   * - port
     - project's SDC
     - hand-off SDC
   * - input, ``-max`` and ``-min``
     - budget, after the mean arrival
     - budget + mean arrival
   * - output, ``-max`` and ``-min``
     - budget, before the mean arrival
     - budget - mean arrival

``scripts/handoff_sdc.py`` takes the arrival from the new layout in the
set-up that sign-off times it in. For each level, mode and corner it reads
the routed database with that corner's Liberty and the hand-off SPEF, marks
the clock tree as built, sources the project's SDC from the project's root,
and takes the mean arrival of each clock at its registers (the helper's
``mean_clock_arrival``, which leaves hardened partitions and memories out).
Each hand-off file names that arrival in a comment where the project's file
calls the helper. Sign-off's own report gives the mean arrival of each clock
too (``clock_arrival_CLOCK_MODE_CORNER_ns``), to compare with.

``make handoff`` then reads every hand-off SDC once in OpenSTA, on the
level's netlist with that corner's Liberty (for the top, the partition's
hand-off view), and fails on any error or warning, on a name that matches
nothing and on a file sourced from outside the level's folder. Read the file
of the mode and corner that you time with ``SIGNOFF_CORNER`` set to that
corner: a file read at another corner stops with an error. A latency that the
chip's clock tree adds ahead of the block's clock port belongs in
``set_clock_latency -source``, which moves the port delays and the registers
alike.
