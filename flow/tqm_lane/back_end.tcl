# Lane partition, settings after placement

# scan chains
set scan_chains 16
set scan_chain_limit 400
# First stages of tqm_sync and tqm_reset_sync, which no chain may end on
set sync_first_stages {*/meta *meta$_*}

# clock tree
# Liberty's fanout limit of 8 binds the tree too, so leaves hold at most 8 sinks.
set cts_cluster_size 8
# Larger buffers further apart give a shallower tree (11 to 14 cells to most
# registers at 300 um, against 12 to 17 at 200 um with sg13g2_buf_4 and _8).
set cts_buffer_distance 300
set cts_buffers {sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
# Each branch is delayed to the target within this margin, in passes that start
# from a nominal delay for each buffer. The target is the latest branch's mean
# arrival (latest) or the mean over every register clock pin (mean).
set balance_target mean
set balance_buffer sg13g2_buf_8
set balance_tolerance 0.05
# The ungated branch (clkbuf_regs_0_clk) stopped at 16 buffers 0.32 ns short of
# the target in run lane-c4-route-e, and its port registers failed sign-off's
# port skew at 0.532 ns.
set balance_limit 24
set balance_step 0.15
set balance_passes 3
# Clock pins are repaired to this transition at the slow corner on placement
# estimates, under the SDC's clock-path limit of 0.4 ns, since routed clock
# wires read slower than the estimate. A strong driver's far loads are grouped
# by squares of the reach (um).
set clock_slew_target 0.30
set clock_slew_reach 300
set clock_trunk_layers {Metal4 Metal5}
# Clock wires are timed on the trunk layers' resistance and capacitance until they are routed.
set clock_wire_layers $clock_trunk_layers
set clock_trunk_rule CLOCK_2W2S
# Routing took 0.19 ns from hold at the slow corner in run lane-c4-route-c (+0.05 after
# the tree, -0.14 at sign-off), so hold is repaired with that much to spare.
set hold_margin 0.2
set late_slew_margin 25
set reset_buffer sg13g2_buf_4
set setup_repair_share 25

# routing
set antenna_diode sg13g2_antennanp
set antenna_iterations 5
set antenna_rounds_routed 3
# Off-layer wire allowed on a clock trunk, at its pins
set trunk_stub_limit 2.0
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
