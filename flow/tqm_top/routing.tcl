# Monitor top, routing settings

# routing
set antenna_diode sg13g2_antennanp
# One round: each later round reroutes the congested top globally again, and
# the third had not ended after 25 minutes.
set antenna_iterations 1
# Diodes and jumpers at global route on every net within this margin of the
# ratio: at 10%, 173 nets broke it after detailed routing in run top-c4-route-f.
set antenna_margin_global 30
# Rounds of diodes after detailed routing, each routing the changed nets again:
# one round at a margin of 10% left 5 nets at ratios of 215 to 221 in run
# top-c4-route-e, and two rounds left 3 nets at 237 to 430 in run
# top-c4-route-f. A round starts only while a net breaks the rule.
set antenna_rounds_routed 3
set antenna_margin_routed 15
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set congestion_iterations 10
# The trunks' own global route, alone (global_route.tcl)
set trunk_congestion_iterations 30
# Global route keeps all of Metal3, against 90% in the floorplan's setting:
# at 90%, the rows of lane 0's observed pins overflowed by one track in
# eight places.
set route_layer_adjustments {Metal2 0.0 Metal3 0.0}
# A memory output with a load this far away gets a buffer at its
# pin: the kit's memories allow 64 fF on an output, and A_DOUT[58] of the
# results memory drove 76.2 fF through a 270 um wire in run top-c4-route-e.
set memory_output_reach 100.0
set memory_output_buffer sg13g2_buf_4
# The same for partition outputs
set partition_output_reach 100.0
set partition_output_buffer sg13g2_buf_8
set partition_clock_buffer sg13g2_buf_16
# Repair at global route keeps this much slew and load in hand, and may not
# use the weakest buffer. At a margin of 10%, extraction read up to 0.95 ns
# against the limit of 0.8 ns on 60 nets of the strip in run top-c4-route-f.
set repair_slew_margin 25
set repair_cap_margin 20
set repair_dont_use sg13g2_buf_1
set trunk_rule_routed 1
# Detailed routing takes six threads, fewer where ROUTE_THREADS says so.
set route_threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 6}]
# The first pass stops the router after this many iterations, so that a
# congested top still reaches its layout and sign-off.
set route_iterations 20
# Off-layer wire allowed on a clock trunk, at its pins
set trunk_stub_limit 2.0
