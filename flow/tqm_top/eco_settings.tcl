# Monitor top, settings of the repair after routing

# Sizing rounds, each timed again on the extracted wires
set sizing_rounds 4
set eco_setup_margin 0.05
set eco_hold_margin 0.05
# Kept out of sizing for slew and setup, as in the partition's round
set weak_buffers {sg13g2_buf_1 sg13g2_buf_2}

# Clock pin slew at the slow corner above which a register's clock pin moves
# to the nearest leaf of its own domain. The limit of 150 ps holds at the
# typical corner, and the tree's pins read 1.45 times their typical slew at
# the slow one (u_edge2 ref_beam[1] at 251 against 172 ps, ref_valid at 190
# against 131 ps, run top-c4-route-h), so 0.21 ns keeps a little in hand.
set clock_pin_slew_limit 0.21

# A clock port whose net breaks the slew limit gets this buffer beside the
# port for all its loads. The port of run top-c4-route-h drove the root buffer
# 1.2 mm away and the root delay cell beside it, 0.84 ns at the port and
# 0.90 ns at the root buffer against 0.8 ns.
set clock_port_buffer sg13g2_buf_16
set clock_port_offset 20.0

# Splits a net that the routing rounds left over the antenna rule
set antenna_split_buffer sg13g2_buf_2
# Splits a net whose antenna diodes took its driver over the fanout limit
set fanout_split_buffer sg13g2_buf_4

# Slew limit that the rounds size to, 2% under the limit, so that a pin sized
# to it on the flow's extraction keeps under the limit at sign-off.
set eco_max_transition 0.784

# Buffer after a driver that sizing leaves over the slew or load limit
set slew_buffer sg13g2_buf_8

# Port skew of each clock at the slow corner in function mode: the port
# registers must stand within 0.5 ns of the mean register arrival, and the
# round aims for this much. Resets and test controls have no budget against
# the mean, so their registers do not count.
set port_skew_target 0.45
set skew_static_ports {test_mode scan_en rst_n presetn}
# Delay for a clock gate's branch that stands early, at most so many
set skew_buffer sg13g2_buf_4
set skew_buffer_limit 4
# Largest delay put ahead of one gated branch to raise the mean
set skew_shift_limit 0.5
