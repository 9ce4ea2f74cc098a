# Clock trunks routed first, on their own layers, and held for the rest
#
# Routed together with the other nets, the trunks came out with hundreds of
# pieces off their layers where the router joined the pin stacks of nearby
# trunk pins below them (450 on the partition, 256 failures on the top). Alone
# on an empty grid and with the router held to the trunk layers, every trunk
# of both levels stayed on them (run record Clock trunks off their layers,
# section Trunks first). The router keeps the layer range of its first route
# for every later route of a session (DRT-0155), so the rest of the level is
# routed by the detailed route stage in a session of its own, round the
# trunks, which this stage leaves held as special wiring (trunk_hold.tcl).

source flow/scripts/common.tcl
source flow/$level/back_end.tcl
source flow/scripts/post_place.tcl
source flow/scripts/trunk_hold.tcl
read_libraries
read_db $::env(INPUT)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# The trunks, and any other net on a rule
set trunk_names [lmap net [clock_trunks] {$net getName}]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { lappend trunk_names [$net getName] }
}
set trunk_names [lsort -unique $trunk_names]
set trunk_nets [lmap name $trunk_names {$block findNet $name}]

# Every trunk on the double rule: the top's trunks along the channels had
# none, and routed first with it all 173 of the top's trunks passed the trunk
# check (run record Clock trunks off their layers, section Trunks first).
set rule ""
foreach net $trunk_nets {
  if {[$net getNonDefaultRule] ne "NULL"} { set rule [$net getNonDefaultRule] }
}
if {$rule eq ""} { error "no clock trunk has a non-default rule" }
set ruled 0
foreach net $trunk_nets {
  if {[$net getNonDefaultRule] eq "NULL"} {
    $net setNonDefaultRule $rule
    incr ruled
  }
}
puts "[llength $trunk_nets] trunk nets, $ruled given rule [$rule getName]"

# Hide the guides of every other net: the router leaves a net without guides
# alone, so this route lays the trunks on an empty grid.
set saved [dict create]
foreach net [$block getNets] {
  if {[$net getName] in $trunk_names || [$net getSigType] in {POWER GROUND}} continue
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  if {[llength $guides]} {
    dict set saved $net $guides
    $net clearGuides
  }
}
puts "[dict size $saved] other nets' guides hidden"

# Bring down to the top trunk layer any trunk guide above it. Antenna repair
# at global route lifts a few trunks onto a higher layer with a jumper, and the
# router stops on a guide outside its layer range (DRT-0155).
set top_layer [$tech findLayer [lindex $clock_trunk_layers end]]
set lowered 0
foreach net $trunk_nets {
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] <= [$top_layer getRoutingLevel]} continue
    set box [$guide getBox]
    odb::dbGuide_create $net $top_layer $top_layer [odb::Rect x [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 0
    odb::dbGuide_destroy $guide
    incr lowered
  }
}
puts "$lowered trunk guides brought down to [$top_layer getName]"

# Route the trunks with the router held to the trunk layers.
set threads 8
if {[info exists route_threads]} { set threads $route_threads }
if {[info exists ::env(ROUTE_THREADS)]} { set threads $::env(ROUTE_THREADS) }
set_thread_count $threads
set held [lindex $clock_trunk_layers 0]-[lindex $clock_trunk_layers end]
set_routing_layers -signal $held -clock $held
detailed_route -output_drc $build/reports/trunk_route_drc.rpt -droute_end_iter 20 -verbose 1

# Repair the trunks' antennas with diodes alone (a jumper would leave the
# trunk layers), routing again in this session and so on the trunk layers.
set margin 10
if {[info exists antenna_margin_routed]} { set margin $antenna_margin_routed }
for {set round 1} {$round <= $antenna_rounds_routed && [check_antennas]} {incr round} {
  puts "antenna round $round on the trunks"
  repair_antennas $antenna_diode -iterations 1 -ratio_margin $margin -diode_only
  check_placement -verbose
  detailed_route -output_drc $build/reports/trunk_route_drc.rpt -droute_end_iter 20 -verbose 1
}
check_antennas -report_file $build/reports/trunk_antenna.rpt

# Stop on a trunk that the route left without wires or with violations.
set open 0
foreach net $trunk_nets {
  if {[$net getWire] eq "NULL"} {
    puts "trunk without wires: [$net getName]"
    incr open
  }
}
if {$open} { error "$open trunk nets have no wires after their route" }
set report [open $build/reports/trunk_route_drc.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
if {$markers} { error "the trunk route left $markers violations ($build/reports/trunk_route_drc.rpt)" }

# Give the other nets their guides back, and hold the trunks. A new guide
# goes to the head of its net's list, so they are made again last first:
# given back in their first order, they came out reversed, and the first ECO
# round of run lane-c4-route-h then stopped in repair_timing (RSZ-0074,
# "found route to 1 pins, expected 2" on u_rotator/_04354_).
set restored 0
dict for {net guides} $saved {
  foreach entry [lreverse $guides] {
    lassign $entry layer via x0 y0 x1 y1 congested jumper term
    set guide [odb::dbGuide_create $net $layer $via [odb::Rect x $x0 $y0 $x1 $y1] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $term
    incr restored
  }
}
puts "$restored guides given back"
hold_trunks $trunk_nets
set_thread_count 4
save_stage $::env(OUTPUT)
