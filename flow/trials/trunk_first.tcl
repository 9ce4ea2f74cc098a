# Trial: clock trunks routed first, on their own layers, then the rest

source flow/scripts/common.tcl
source flow/$level/back_end.tcl
source flow/scripts/post_place.tcl
read_libraries
read_db $::env(INPUT)
set block [ord::get_db_block]

# Hide the guides of every net but the trunks and the other nets on a rule.
# The router leaves a net without guides alone, so the first route lays the
# trunks on an empty grid.
set trunk_names [lmap net [clock_trunks] {$net getName}]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { lappend trunk_names [$net getName] }
}
set trunk_names [lsort -unique $trunk_names]

# Give the trunks without a rule the others' rule when RULE_ALL is set (the
# top's trunks along the channels).
if {[info exists ::env(RULE_ALL)] && $::env(RULE_ALL)} {
  set rule ""
  foreach name $trunk_names {
    set found [[$block findNet $name] getNonDefaultRule]
    if {$found ne "NULL"} { set rule $found }
  }
  set ruled 0
  foreach name $trunk_names {
    set net [$block findNet $name]
    if {[$net getNonDefaultRule] eq "NULL"} {
      $net setNonDefaultRule $rule
      incr ruled
    }
  }
  puts "$ruled trunks given rule [$rule getName]"
}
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
puts "[llength $trunk_names] nets on a rule keep their guides, [dict size $saved] nets hidden"

# Bring down to the top trunk layer any trunk guide above it. Antenna repair
# at global route lifts a few trunks onto TopMetal1 with a jumper, and the
# router stops on a guide outside its layer range (DRT-0155).
set tech [[ord::get_db] getTech]
set top_layer [$tech findLayer [lindex $clock_trunk_layers end]]
set lowered 0
foreach name $trunk_names {
  set net [$block findNet $name]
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
set route_threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 8}]
set_thread_count $route_threads
set held [lindex $clock_trunk_layers 0]-[lindex $clock_trunk_layers end]
set_routing_layers -signal $held -clock $held
detailed_route -output_drc $build/reports/trunk_first_held.rpt -droute_end_iter 8 -verbose 1
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { incr routed }
}
puts "after the held route: $routed nets have wires"

# Give the guides back for the detailed route stage, which routes the rest in
# a session of its own. A second route in this session would keep the first
# one's layer range and pass limit (DRT-0155 on a signal guide on TopMetal1).
set restored 0
dict for {net guides} $saved {
  foreach entry $guides {
    lassign $entry layer via x0 y0 x1 y1 congested jumper term
    set guide [odb::dbGuide_create $net $layer $via [odb::Rect x $x0 $y0 $x1 $y1] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $term
    incr restored
  }
}
puts "$restored guides restored"
set_thread_count 4
write_db $::env(OUTPUT)
