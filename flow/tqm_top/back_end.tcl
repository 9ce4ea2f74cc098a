# Monitor top, back-end settings

# scan
# The top's own flops form eight chains on scan_in[7:0] and scan_out[7:0], each
# in one clock domain, and none may end on the first stage of a synchronizer.
set scan_chains 8
set scan_chain_limit 400
set scan_clocks {clk pclk}
set scan_first_stages {u_*_reset/meta$* *_sync/meta$*}
set scan_column_width 60.0
set scan_output_gate sg13g2_and2_1

# channel crossings
# Signal stops take the smaller buffer: 42 sg13g2_buf_8 in one 50 um tile of a
# channel left the detailed router thousands of Metal2 shorts. Clock stops
# keep the larger one.
set steering_buffer sg13g2_buf_4
set clock_steering_buffer sg13g2_buf_8
# Connections that may pass the partition rows by any channel column take the
# shortest one with room, up to this share of its vertical tracks (Metal2,
# Metal4 and TopMetal1 after the global router's adjustments). Taken the
# shortest way, 247 nets crossed the lower row in V1 against 178 tracks.
set vertical_layers {Metal2 Metal4 TopMetal1}
set steering_channel_use 0.7
# A stop every so many um along the way, so that no buffer drives a whole
# channel; clock nets take the tree's buffer distance.
set steering_spacing 600
# Junction stops on one spot are spread this far apart along their channel,
# up to ten steps either side, and upright leg stops up to five.
set steering_spread 20
set steering_upright_steps 5

# clock tree
# Leaves of at most 8 sinks, for the kit's fanout limit of 8.
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_leaf_sinks 8
# The tree builder builds only below the frame's taps (clock_frame.tcl), each
# group's tree within the group's own reach.
set clock_buffer_distance 250
set clock_tree_options {-no_obstruction_aware}
# Every clock net above the leaves is a trunk at twice the minimum width and
# spacing, routed on Metal5 and TopMetal1 only. Metal5 runs east to west, so
# every upright trunk wire takes TopMetal1, of which a channel across a
# partition row has about 20 tracks, three for each trunk. The frame keeps one
# chain to a channel. The rule keeps double width on Metal4, so that a trunk's
# pieces there cost the router more.
set clock_trunk_layers {Metal5 TopMetal1}
set clock_trunk_width {Metal4 0.4 Metal5 0.4 TopMetal1 3.28}
set clock_trunk_spacing {Metal4 0.42 Metal5 0.42 TopMetal1 3.28}
# The tree balances the partitions' clock pins against the top's registers
# with the latency that their routed views give (max_clock_tree_path, 3.14 ns
# at the slow corner for run lane-c4-route-e). A view over the limit carries
# an unbuilt tree.
set partition_latency_from_views 1
# The frame: buffers every so many um along the chains, one tap for each group
set clock_chain_buffer sg13g2_buf_16
set clock_chain_spacing 500.0
set clock_tap_buffer sg13g2_buf_16
set clock_spine_leaf_buffer sg13g2_buf_8
set clock_spine_buffer sg13g2_buf_16
set balance_buffer sg13g2_buf_4
set balance_tolerance 0.1
set balance_limit 8
set partition_latency_limit 4.0
set hold_margin 0.05
# Clock wires are estimated on Metal5 and TopMetal1, where the trunks run.
set clock_wire_layers {Metal5 TopMetal1}
# Clock pins are repaired to this transition at the slow corner on placement
# estimates, under the SDC's clock-path limit of 0.4 ns, since routed clock
# wires read slower than the estimate. A strong driver's far loads are grouped
# by squares of the reach (um).
set clock_slew_target 0.30
set clock_slew_reach 300
# A register clock pin farther than this from its leaf driver gets a buffer
# of its own, shared with the pins within reach of it.
set clock_leaf_span 150.0
set clock_group_reach 60.0
set clock_split_buffer sg13g2_buf_8
# Delay cells that raise a group of the frame or a gate's branch to the
# latest group, with balance buffers for the rest. Their delay and the
# balance buffer's in the tree at the slow corner:
set root_delay_cell sg13g2_dlygate4sd3_1
set root_delay_time 0.68
set balance_buffer_time 0.19


# routing, in a file of its own so that its changes leave the stages before it alone
source flow/tqm_top/routing.tcl
