# Weak buffers off the last setup paths

source flow/scripts/common.tcl
source flow/$level/back_end.tcl
source flow/scripts/post_place.tcl
source flow/scripts/trunk_hold.tcl
source flow/scripts/held_route.tcl
load_built_stage $::env(INPUT)
free_test_controls
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time the routed wires of the last round at the slow corner.
read_spef $::env(ECO_SPEF)
set margin 0.05
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e9}]
puts [format "before: setup %.4f ns" $setup_slack]
if {$setup_slack >= $margin} {
  puts "nothing within $margin ns of the clock"
  save_stage $::env(OUTPUT)
  exit
}

# Find the weak buffers that drive a single load on each path within the
# margin. The sizing passes of run lane-c4-route-g2 stopped at +0.002 ns on
# u_rotator's carry paths, which still pass sg13g2_buf_1 cells that placement
# left on nets of 3 to 13 fF, at 0.16 to 0.17 ns each.
set weak_buffers {sg13g2_buf_1 sg13g2_buf_2}
set buffers [dict create]
set ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin]
foreach end $ends {
  foreach pin [[$end path] pins] {
    set name [get_full_name $pin]
    set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
    if {[[$inst getMaster] getName] ni $weak_buffers} continue
    set output [[$inst getFirstOutput] getNet]
    if {[llength [$output getITerms]] != 2 || [llength [$output getBTerms]]} continue
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set input [[$iterm getNet] getName] }
    }
    dict set buffers [$inst getName] [list $input [$output getName]]
  }
}
puts "[llength $ends] endpoints within $margin ns, [dict size $buffers] weak buffers on their paths: [dict keys $buffers]"

# Note the weakest drivers on those paths. The last paths of run
# lane-c4-route-i end in sg13g2_xnor2_1 cells that drive 22 to 43 fF of wire
# to their flops, at 0.38 to 0.54 ns each, and the kit has no stronger xnor2,
# so each whose wire reaches far once the weak buffers are gone gets a buffer
# beside it.
set long_wire_reach 80.0
set long_wire_buffer sg13g2_buf_4
set drivers [dict create]
foreach end $ends {
  foreach pin [[$end path] pins] {
    set name [get_full_name $pin]
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
    set master [[$inst getMaster] getName]
    if {![string match *_1 $master] || $master in $weak_buffers} continue
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
    dict set drivers [$inst getName] [[$iterm getMTerm] getName]
  }
}
puts "[dict size $drivers] weak drivers on those paths"
if {![dict size $buffers] && ![dict size $drivers]} {
  error "no weak buffer or weak driver on the paths within $margin ns"
}

# Remove them under the incremental global route, which routes the joined
# nets again.
remove_fillers
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_trunk_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Take the wires off both nets of each buffer, and remove the buffers before
# the incremental route starts: under it, remove_buffers stopped with
# GRT-0703 on a joined net, whose route missed the new load's pin.
set touched 0
dict for {name nets} $buffers {
  foreach net_name $nets {
    set wire [[$block findNet $net_name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr touched
  }
}
if {[dict size $buffers]} {
  remove_buffers {*}[dict keys $buffers]
}
dict for {name nets} $buffers {
  if {[$block findInst $name] ne "NULL"} {
    error "buffer $name is still in place"
  }
}
global_route -start_incremental

# Buffer each weak driver whose wire now reaches far beside itself, and
# legalize the new buffers with every other cell locked.
set long_wire_count 0
dict for {name pin} $drivers {
  set inst [$block findInst $name]
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
  lassign [$iterm getAvgXY] found x0 y0
  set loads {}
  set reach 0
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    lappend loads $load
    lassign [$load getAvgXY] found x1 y1
    set reach [expr {max($reach, abs($x1 - $x0) + abs($y1 - $y0))}]
  }
  if {$reach <= $long_wire_reach * $dbu} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  lassign [$inst getLocation] x y
  incr long_wire_count
  insert_buffer -buffer_cell $long_wire_buffer \
    -load_pins [lmap load $loads { sta::find_pin [[$load getInst] getName]/[[$load getMTerm] getName] }] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name long_wire_$long_wire_count -net_name long_wire_net_$long_wire_count
  puts [format "%s/%s reaches %.0f um: buffered" $name $pin [expr {$reach / double($dbu)}]]
  incr touched 2
}
if {$long_wire_count} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[string match *long_wire_* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement
  puts "$long_wire_count buffers beside far-reaching drivers"
}
read_spef $::env(ECO_SPEF)
puts [format "after the changes: setup %.4f ns, with the changed nets timed without wire" \
  [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts "$touched nets to route again"
global_route -end_incremental -congestion_report_file $build/reports/eco_paths_congestion.rpt
filler_placement $filler_cells
global_connect

# Hold the routed trunk nets as special wiring through the routes below, as
# the ECO rounds do, and give them their wires back after.
set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { lappend trunk_nets $net }
}
if {[info exists ::env(TRUNKS_FIRST)] && $::env(TRUNKS_FIRST)} {
  hold_trunks $trunk_nets
} else {
  # Without the trunks laid first (make TRUNKS_FIRST=0, the flow of the
  # signed-off runs), route them again from their guides.
  set trunks 0
  foreach net $trunk_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr trunks
    }
  }
  puts "$trunks trunk nets to route again"
}

set route_threads 8
if {[info exists ::env(ROUTE_THREADS)]} { set route_threads $::env(ROUTE_THREADS) }
set_thread_count $route_threads
detailed_route_held -output_drc $build/reports/eco_paths_drc.rpt -verbose 1
for {set round 1} {$round <= $antenna_rounds_routed && [check_antennas]} {incr round} {
  puts "antenna round $round after the removal"
  remove_fillers
  repair_antennas $antenna_diode -iterations 1 -ratio_margin 10
  filler_placement $filler_cells
  global_connect
  check_placement_held
  detailed_route_held -output_drc $build/reports/eco_paths_drc.rpt -verbose 1
}
set_thread_count 4
free_trunks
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
  error "$unrouted nets have no wires after the removal"
}

save_stage $::env(OUTPUT)
