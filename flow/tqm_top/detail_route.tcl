# Top filler cells, detailed route and antenna repair

source flow/scripts/common.tcl
source flow/tqm_top/back_end.tcl
source flow/scripts/trunk_hold.tcl
source flow/scripts/held_route.tcl
read_libraries
read_db $::env(INPUT)

# Fill the rows before routing: plain filler cells only, since decap cells break M1.b.
filler_placement $filler_cells
global_connect
# With the trunks laid first they come in held (trunk_route.tcl).
check_placement_held

# Routing alone takes more threads than the other stages. ROUTE_ITERATIONS
# can stop it earlier, for a run that must end by a set time.
set_thread_count $route_threads
if {[info exists ::env(ROUTE_ITERATIONS)]} { set route_iterations $::env(ROUTE_ITERATIONS) }
set_routing_layers -signal [join $routing_layers -] -clock [lindex $clock_trunk_layers 0]-[lindex $clock_trunk_layers end]
# Write the violations after every pass, so that a run that is not converging
# shows where it stands before it ends.
detailed_route_held -output_drc $build/reports/route_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter $route_iterations -verbose 1
write_db $build/14_routed_first.odb

# Repair the antennas of the routed wires with diodes, and route the changed
# nets again, in this session. A router started on a saved database reads the
# routed paths of a net with a non-default rule at the layer's own width, and
# in run top-c4-route-e it left 42 clock trunks open that way, with no
# violation reported. The fillers make room for the diodes.
for {set round 1} {$round <= $antenna_rounds_routed && [check_antennas]} {incr round} {
  puts "antenna round $round after detailed route"
  remove_fillers
  repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin_routed -diode_only
  filler_placement $filler_cells
  global_connect
  check_placement_held
  detailed_route_held -output_drc $build/reports/antenna_route_drc_$round.rpt -drc_report_iter_step 1 \
    -droute_end_iter $route_iterations -verbose 1
  write_db $build/14_routed_round$round.odb
}

# The trunks, laid first and held as special wiring, get their wires back.
free_trunks
check_antennas -report_file $build/reports/antenna.rpt

save_stage $::env(OUTPUT)
