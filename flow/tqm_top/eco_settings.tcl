# Monitor top, settings of the repair after routing

# Sizing rounds, each timed again on the extracted wires
set sizing_rounds 4
set eco_setup_margin 0.05
set eco_hold_margin 0.05
# Kept out of sizing for slew and setup, as in the partition's round
set weak_buffers {sg13g2_buf_1 sg13g2_buf_2}

# Clock pins to move onto a nearby leaf. The tree left the clock pin of
# u_edge2 ref_beam[1] on a branch net that runs 1,000 um up the east channel
# to lane 2's leaf, where the pin sat 180 um past the leaf buffer of its two
# neighbours and read 172 ps of clock slew at the typical corner against
# 150 ps (run top-c4-route-h). On the leaf it is clocked with them.
set clock_pin_moves {
  {u_edge2/ref_beam\[1\]$_DFF_PN0_/CLK} clknet_leaf_21_clk_regs
}

# Nets split by a buffer halfway along, for the antenna rule. net16807 runs
# 125 um up the west edge on Metal2 between two hold cells of obs2_i[6]
# (hold16816 to hold16033), and read a ratio of 298 against 200 at
# hold16033/A after every antenna round of run top-c4-route-h and of the slow
# repair round: routed again from its guides it came back the same, and the
# six diodes that the rounds added could only stand 50 to 70 um beyond the
# load, where the edge is full, and did not count for that gate.
set antenna_splits {net16807 sg13g2_buf_2}

# The clock port drove the root buffer 1.2 mm away and the root delay cell
# beside the port, 263 fF at a slew of 0.84 ns from the port's driving cell
# (0.90 ns at clkbuf_0_clk/A) against 0.8 ns. A buffer beside the port takes
# both, so that the port sees one input on a short wire and both branches keep
# their relative delay.
set clock_port_loads {clkbuf_0_clk/A clock_route_balance_116904/A}
set clock_port_buffer sg13g2_buf_16
set clock_port_offset 20.0

# Buffer after a driver that sizing leaves over the slew or load limit
set slew_buffer sg13g2_buf_8
