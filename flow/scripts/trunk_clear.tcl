# Routed nets cleared off the held trunks (make TRUNKS_FIRST=1)
#
# Until the trunk hold took the router's patches along (trunk_hold.tcl,
# trunk_patches_to_special), every route with the trunks held saw them
# without their Metal2 and Metal3 patches at the pins, and laid other nets
# over them: sign-off of run lane-c4-route-h found 36 shorts and 102 spacing
# violations against trunks. This stage holds the trunks once more, patches
# included, and runs the detailed router on the routed database, which
# repairs what now breaks a rule against them, then gives the trunks back.
# On a database routed with the patches held it finds nothing to repair.

source flow/scripts/common.tcl
source flow/$level/back_end.tcl
source flow/scripts/post_place.tcl
source flow/scripts/trunk_hold.tcl
source flow/scripts/held_route.tcl
load_built_stage $::env(INPUT)
set block [ord::get_db_block]

set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { lappend trunk_nets $net }
}
if {![hold_trunks $trunk_nets]} {
  error "no routed trunk to hold"
}

set route_threads 8
if {[info exists ::env(ROUTE_THREADS)]} { set route_threads $::env(ROUTE_THREADS) }
set_thread_count $route_threads
detailed_route_held -output_drc $build/reports/trunk_clear_drc.rpt -verbose 1
for {set round 1} {$round <= $antenna_rounds_routed && [check_antennas]} {incr round} {
  puts "antenna round $round after the clearance"
  remove_fillers
  repair_antennas $antenna_diode -iterations 1 -ratio_margin 10
  filler_placement $filler_cells
  global_connect
  check_placement_held
  detailed_route_held -output_drc $build/reports/trunk_clear_drc.rpt -verbose 1
}
set_thread_count 4
free_trunks
check_antennas

# Stop on any net that the route left without wires.
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    puts "unrouted: [$net getName]"
    incr unrouted
  }
}
if {$unrouted} {
  error "$unrouted nets have no wires after the clearance"
}

save_stage $::env(OUTPUT)
