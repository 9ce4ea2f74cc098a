# Capture clocks delayed on the last setup paths

source flow/scripts/common.tcl
source flow/$level/back_end.tcl
source flow/scripts/post_place.tcl
source flow/scripts/trunk_hold.tcl
source flow/scripts/held_route.tcl
load_built_stage $::env(INPUT)
free_test_controls
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time the routed wires at the slow corner.
read_spef $::env(ECO_SPEF)
set margin 0.05
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e9}]
puts [format "before: setup %.4f ns" $setup_slack]
if {$setup_slack >= $margin} {
  puts "nothing within $margin ns of the clock"
  save_stage $::env(OUTPUT)
  exit
}

# Pick the flops that end the paths within the margin and have room on every
# other side of their clock: hold at their input and setup from their output.
# The carry paths of run lane-c4-route-i into u_rotator's r_i flops stopped
# at -0.17 ns after the sizing and buffering rounds, with 1.9 ns of hold at
# their inputs and 0.7 ns of setup on their outputs, and their launch clock
# 0.18 ns later than their capture clock.
set skew_cell sg13g2_dlygate4sd1_1
set skew_room 0.5
set groups [dict create]
set ends {}
foreach end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
  lappend ends [list [$end pin] [sta::time_sta_ui [$end slack]]]
}
foreach end $ends {
  lassign $end pin slack
  set name [get_full_name $pin]
  set inst_name [string range $name 0 [expr {[string last / $name] - 1}]]
  set clock_pins [sta::find_pin $inst_name/CLK]
  if {$clock_pins eq "NULL" || $clock_pins eq ""} {
    puts "$name: no CLK pin, left as it is"
    continue
  }
  set hold_in [sta::time_sta_ui [[lindex [find_timing_paths -to $pin -path_delay min] 0] slack]]
  set setup_out [sta::time_sta_ui [[lindex [find_timing_paths -from $clock_pins -path_delay max] 0] slack]]
  if {$hold_in < $skew_room || $setup_out < $skew_room} {
    puts [format "%s: hold %.3f ns in, setup %.3f ns out, no room" $name $hold_in $setup_out]
    continue
  }
  set leaf [get_full_name [get_nets -of_objects $clock_pins]]
  dict lappend groups $leaf [get_full_name $clock_pins]
  puts [format "%s: slack %.3f ns, hold %.3f ns in, setup %.3f ns out, on %s" \
    $name $slack $hold_in $setup_out $leaf]
}
if {![dict size $groups]} {
  error "no flop within $margin ns has room for a later clock"
}

# Keep every leaf feeding some clock pin of its own, so that no new trunk
# appears above the delay cells.
dict for {leaf pins} $groups {
  set net [$block findNet $leaf]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [$iterm isClocked]} { incr sinks }
  }
  if {$sinks <= [llength $pins]} {
    error "leaf $leaf would feed only its delay cell"
  }
}

# Put a delay cell ahead of each group's clock pins, beside its first flop,
# under the incremental global route, and legalize it with every other cell
# locked.
remove_fillers
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_trunk_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set count 0
dict for {leaf pins} $groups {
  set wire [[$block findNet $leaf] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  set first [$block findInst [string range [lindex $pins 0] 0 [expr {[string last / [lindex $pins 0]] - 1}]]]
  if {$first eq "NULL"} {
    set first [[sta::sta_to_db_pin [sta::find_pin [lindex $pins 0]]] getInst]
  }
  lassign [$first getLocation] x y
  incr count
  insert_buffer -buffer_cell $skew_cell -load_pins [lmap pin $pins { sta::find_pin $pin }] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clock_skew_$count -net_name clock_skew_net_$count
  puts "$skew_cell ahead of [join $pins {, }]"
}
set locked {}
foreach inst [$block getInsts] {
  if {[string match *clock_skew_* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement
global_route -end_incremental -congestion_report_file $build/reports/eco_skew_congestion.rpt
filler_placement $filler_cells
global_connect

# Route with the trunks held, as the repair rounds do when they are laid
# first (make TRUNKS_FIRST=1).
set held [expr {[info exists ::env(TRUNKS_FIRST)] && $::env(TRUNKS_FIRST)}]
if {$held} {
  set trunk_nets {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { lappend trunk_nets $net }
  }
  hold_trunks $trunk_nets
}
set route_threads 8
if {[info exists ::env(ROUTE_THREADS)]} { set route_threads $::env(ROUTE_THREADS) }
set_thread_count $route_threads
detailed_route_held -output_drc $build/reports/eco_skew_drc.rpt -verbose 1
for {set round 1} {$round <= $antenna_rounds_routed && [check_antennas]} {incr round} {
  puts "antenna round $round after the delay cells"
  remove_fillers
  repair_antennas $antenna_diode -iterations 1 -ratio_margin 10
  filler_placement $filler_cells
  global_connect
  check_placement_held
  detailed_route_held -output_drc $build/reports/eco_skew_drc.rpt -verbose 1
}
set_thread_count 4
if {$held} { free_trunks }
check_antennas

# Stop on any net that the routes left without wires.
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    puts "unrouted: [$net getName]"
    incr unrouted
  }
}
if {$unrouted} {
  error "$unrouted nets have no wires after the delay cells"
}

save_stage $::env(OUTPUT)
