# Trial: clock trunks routed again on their own layers after the repair rounds

source flow/scripts/common.tcl
source flow/$level/back_end.tcl
source flow/scripts/post_place.tcl
read_libraries
read_db $::env(INPUT)
set block [ord::get_db_block]
set trunk_range [lindex $clock_trunk_layers 0]-[lindex $clock_trunk_layers end]

# Take the wires off every net on a rule. A router started on a saved
# database reads their paths at the layer's own width (see eco.tcl), so
# the clock nets on a rule below the trunk level go too.
set trunks [lmap net [clock_trunks] {$net getName}]
set unrouted 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" && [$net getName] ni $trunks} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "[llength $trunks] trunks, $unrouted nets on a rule to route again"

# Drop the guides of every routed net. The router stops on a guide outside
# its layer range (DRT-0155), and antenna repair left some on TopMetal1.
set cleared 0
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getGuides]]} {
    $net clearGuides
    incr cleared
  }
}
puts "guides dropped on $cleared routed nets"

# Route the open nets for three passes with the router held to the trunk
# layers. With every other net routed, that holds only the trunks, which
# reach their pins by via stacks. Left to the whole stack, the router ran up
# to 36 um of trunk on Metal2 and Metal3 between nearby pins (run
# lane-c4-route-c).
if {![info exists route_threads]} { set route_threads 8 }
if {[info exists ::env(ROUTE_THREADS)]} { set route_threads $::env(ROUTE_THREADS) }
set_thread_count $route_threads
set_routing_layers -signal $trunk_range -clock $trunk_range
detailed_route -output_drc $build/reports/trunk_drc_held.rpt -droute_end_iter 3 -verbose 1

# Clear what the stacks left against other nets' wires. The router keeps the
# first route's layer range in this session whatever set_routing_layers says,
# so these passes stay held as well, and the pass limit holds unless given.
set_routing_layers -signal [join $routing_layers -] -clock $trunk_range
detailed_route -output_drc $build/reports/trunk_drc.rpt -droute_end_iter 64 -verbose 1
for {set round 1} {$round <= $antenna_rounds_routed && [check_antennas]} {incr round} {
  puts "antenna round $round after the trunk route"
  remove_fillers
  repair_antennas $antenna_diode -iterations 1 -ratio_margin 10 -diode_only
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
  detailed_route -output_drc $build/reports/trunk_drc.rpt -droute_end_iter 64 -verbose 1
}
set_thread_count 4
check_antennas -report_file $build/reports/trunk_antenna.rpt

# Stop on a violation left, and on any net that the routes left without wires.
set violations [llength [lsearch -all [split [read [set drc [open $build/reports/trunk_drc.rpt]]] "\n"] "violation type:*"]]
close $drc
if {$violations} {
  write_db $build/trunk_route_failed.odb
  error "$violations routing violations left, see $build/reports/trunk_drc.rpt"
}
set open 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    puts "unrouted: [$net getName]"
    incr open
  }
}
if {$open} {
  error "$open nets have no wires after the trunk route"
}

save_stage $::env(OUTPUT)
