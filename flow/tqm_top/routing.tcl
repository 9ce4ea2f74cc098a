# Monitor top, routing settings

# routing
set antenna_diode sg13g2_antennanp
# One round: each later round reroutes the congested top globally again, and
# the third had not ended after 25 minutes.
set antenna_iterations 1
# Rounds of diodes after detailed routing, each routing the changed nets again:
# one round at a margin of 10% left 5 nets at ratios of 215 to 221 in run
# top-c4-route-e.
set antenna_rounds_routed 2
set antenna_margin_routed 15
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set congestion_iterations 10
# A memory output with a load this far away gets a buffer at its
# pin: the kit's memories allow 64 fF on an output, and A_DOUT[58] of the
# results memory drove 76.2 fF through a 270 um wire in run top-c4-route-e.
set memory_output_reach 100.0
set memory_output_buffer sg13g2_buf_4
set trunk_rule_routed 1
# Detailed routing takes six threads, fewer where ROUTE_THREADS says so.
set route_threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 6}]
# The first pass stops the router after this many iterations, so that a
# congested top still reaches its layout and sign-off.
set route_iterations 20
# Off-layer wire allowed on a clock trunk, at its pins
set trunk_stub_limit 2.0
