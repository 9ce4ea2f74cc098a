# Filler cells and detailed route

source flow/scripts/common.tcl
source flow/$level/back_end.tcl
source flow/scripts/trunk_hold.tcl
source flow/scripts/held_route.tcl
read_libraries
read_db $::env(INPUT)

# Fill the rows before routing: plain filler cells only, since decap cells break M1.b.
filler_placement $filler_cells
global_connect
# With the trunks laid first they come in held (trunk_route.tcl).
check_placement_held

# Routing alone may use eight threads.
set_thread_count 8
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_trunk_layers -]
detailed_route_held -output_drc $build/reports/route_drc.rpt -verbose 1

# Repair the antennas that the detailed routes break again, and route once more each round.
# The fill comes out for the diodes and goes back before each route.
write_db $build/12_routed_first.odb
for {set round 1} {$round <= $antenna_rounds_routed && [check_antennas]} {incr round} {
  puts "antenna round $round after detailed route"
  remove_fillers
  repair_antennas $antenna_diode -iterations 1 -ratio_margin 10
  filler_placement $filler_cells
  global_connect
  check_placement_held
  detailed_route_held -output_drc $build/reports/route_drc.rpt -verbose 1
}
set_thread_count 4

# The trunks, laid first and held as special wiring, get their wires back.
free_trunks
check_antennas -report_file $build/reports/antenna.rpt

save_stage $::env(OUTPUT)
