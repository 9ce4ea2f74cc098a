# Top global route and antenna repair

source flow/scripts/common.tcl
source flow/tqm_top/back_end.tcl
source flow/scripts/post_place.tcl
source scripts/trunk_nets.tcl
load_stage $::env(INPUT)
set ::clock_tree_built 1
read_constraints

# Take the trunk rule off for global routing when the settings say so: with it,
# the router met overflow in the channels and then dropped the rule a few
# trunks at a time, each time after another round of 30 iterations, and had
# not ended after 129 iterations in 25 minutes.
if {!$trunk_rule_routed} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
  }
  puts "clock trunk rule left out of routing"
}

# Signals on Metal1 to TopMetal1, clock trunks on theirs
set_routing_layers -signal [join $routing_layers -] -clock [lindex $clock_trunk_layers 0]-[lindex $clock_trunk_layers end]
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Go on past overflow that the iterations leave, so that detailed routing and
# sign-off show where it lands; the congestion report lists every place.
global_route -congestion_iterations $congestion_iterations -allow_congestion \
  -congestion_report_file $build/reports/congestion.rpt -verbose

# Judge timing at global route, with its parasitics.
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# Balance the clock branches again on the routed estimate, which the
# placement estimate misses most on the long trunks round the partitions.
# Every change from here on is routed again incrementally, with the trunk rule
# taken off for the while: the incremental route of a trunk on its rule
# stopped with GRT-0183 (heap underflow during 3D maze routing) on a new
# balance net. The trunks take it back before their own route below.
set trunk_rule [[ord::get_db_block] findNonDefaultRule clock_trunk]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}
# insert_buffer legalizes against the detailed placer's grid, and stopped on
# a floating-point exception in a session that had not built it yet.
source flow/tqm_top/clock_procs.tcl
source flow/tqm_top/clock_frame.tcl
source flow/tqm_top/steer_procs.tcl
steering_grid
detailed_placement
global_route -start_incremental
proc clock_estimate {} {
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $::build/reports/congestion_repair.rpt
  estimate_parasitics -global_routing
  global_route -start_incremental
}
# The resizer inserts on the placement estimate only (EST-0104 on the routed one).
proc clock_insert {pin cell {location {}}} {
  global balance_count
  incr balance_count
  estimate_parasitics -placement
  set options [expr {[llength $location] ? [list -location $location] : {}}]
  insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] {*}$options \
    -buffer_name clock_route_balance_$balance_count -net_name clock_route_balance_net_$balance_count
}
set target [balance_groups [expr {$partition_latency_from_views ? [partition_latency] : 0.0}]]
balance_gates

# Buffer the memory outputs that reach a distant load, just north of the pin,
# because the router's detours put more wire on them than the estimate shows
# and the memories' own load limit is low.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement
set memory_buffers 0
foreach memory [macro_instances] {
  if {![string match $memory_pattern [[$memory getMaster] getName]]} continue
  foreach iterm [$memory getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    lassign [$iterm getAvgXY] found x y
    set loads {}
    set farthest 0.0
    foreach other [$net getITerms] {
      if {$other eq $iterm || ![$other isInputSignal]} continue
      lassign [$other getAvgXY] found load_x load_y
      set farthest [expr {max($farthest, (abs($load_x - $x) + abs($load_y - $y)) / double($dbu))}]
      lappend loads [get_pins [[$other getInst] getName]/[[$other getMTerm] getName]]
    }
    if {![llength $loads] || $farthest < $memory_output_reach} continue
    incr memory_buffers
    insert_buffer -buffer_cell $memory_output_buffer -load_pins $loads \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + $macro_halo + 2}]] \
      -buffer_name memory_out_$memory_buffers -net_name memory_out_net_$memory_buffers
  }
}
puts "memory outputs buffered: $memory_buffers"

# Point just outside a partition, in front of one of its pins
proc outside_point {partition iterm} {
  global macro_halo dbu
  set box [$partition getBBox]
  lassign [$iterm getAvgXY] found x y
  set reach [expr {($macro_halo + 2) * $dbu}]
  set sides [list [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $reach}]] \
    [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $reach}]] \
    [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $reach}] $y] \
    [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $reach}] $y]]
  lassign [lindex [lsort -real -stride 2 -index 0 $sides] 1] out_x out_y
  return [list [expr {$out_x / double($dbu)}] [expr {$out_y / double($dbu)}]]
}

# Buffer the partition outputs that reach a distant load or a port, just
# outside the partition, because the partition's own drivers are small. Its
# scan outputs run straight to the top's ports, where neither steering nor
# repair buffers them, and reached them with up to 5.2 ns of slew; a buffer at
# the partition alone still left 2.8 ns at the ports.
set output_buffers 0
set buffered_ports {}
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne $partition_master} continue
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    lassign [$iterm getAvgXY] found x y
    set farthest 0.0
    foreach other [$net getITerms] {
      if {$other eq $iterm || ![$other isInputSignal]} continue
      if {[string match sg13g2_antenna* [[[$other getInst] getMaster] getName]]} continue
      lassign [$other getAvgXY] found load_x load_y
      set farthest [expr {max($farthest, (abs($load_x - $x) + abs($load_y - $y)) / double($dbu))}]
    }
    if {![llength [$net getBTerms]] && $farthest < $partition_output_reach} continue
    incr output_buffers
    set ports [$net getBTerms]
    insert_buffer -buffer_cell $partition_output_buffer -net [get_nets [$net getName]] \
      -location [outside_point $partition $iterm] \
      -buffer_name partition_out_$output_buffers -net_name partition_out_net_$output_buffers

    # A port gets a buffer of its own beside it, which repair then reaches.
    foreach port $ports {
      set box [$port getBBox]
      set port_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set port_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      lassign [box_microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
      set port_x [expr {min(max($port_x, $core_x0 + 5), $core_x1 - 5)}]
      set port_y [expr {min(max($port_y, $core_y0 + 5), $core_y1 - 5)}]
      incr output_buffers
      insert_buffer -buffer_cell $partition_output_buffer -net [get_nets [[$port getNet] getName]] \
        -location [list $port_x $port_y] \
        -buffer_name partition_out_$output_buffers -net_name partition_out_net_$output_buffers
      lappend buffered_ports $port
    }
  }
}
puts "partition outputs buffered: $output_buffers"

# Steer the connections from the partition buffers to the port buffers, which
# the steering stage never saw, and stop them along the way. Lane 2's scan
# outputs ran 3.3 mm down channel W and along the strip on one buffer, which
# left 0.85 to 2.12 ns of slew at 19 port buffers, and repair did not take
# them on. They may fill a channel to its capacity: held to the signals' share,
# all 32 of lanes 2 and 3 took channel E, which then overflowed at lane 1's
# reference pins. A connection that stays in one row of channels gets its
# stops along an L-shape, since the steering itself only stops connections
# that pass a partition row.
set port_nets [lmap port $buffered_ports { [[[driver_of [$port getNet]] getInst] findITerm A] getNet }]
set steered [steer $port_nets port_steer $steering_spacing 1.0 $steering_buffer]
set stopped 0
foreach net $port_nets {
  set driver [driver_of $net]
  set from [pin_point $driver]
  foreach load [$net getITerms] {
    if {$load eq $driver || ![$load isInputSignal]} continue
    set to [pin_point $load]
    if {[lindex [open_cell {*}$from] 1] != [lindex [open_cell {*}$to] 1]} continue
    set current $net
    foreach stop [leg_stops $from $to 1 $steering_spacing] {
      set current [stop_buffer $current $net port_steer {*}$stop]
      incr stopped
    }
    if {$current ne $net} {
      $load disconnect
      $load connect $current
    }
  }
}
puts "port connections steered: $steered, and $stopped stops along the strip"

# Drive each partition's clock pin from a strong buffer just outside it: the
# pin takes 113 fF, and behind its last steering stop the pin of u_lane2 had
# 1.13 ns of slew. The clock frame's tap for the partition is such a buffer.
set clock_pin_buffers 0
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne $partition_master} continue
  set iterm [$partition findITerm clk]
  if {[string match clock_tap_* [[[driver_of [$iterm getNet]] getInst] getName]]} continue
  incr clock_pin_buffers
  insert_buffer -buffer_cell $partition_clock_buffer -load_pins [get_pins [$partition getName]/clk] \
    -location [outside_point $partition $iterm] \
    -buffer_name partition_clock_$clock_pin_buffers -net_name partition_clock_net_$clock_pin_buffers
  [$iterm getNet] setSigType CLOCK
}

# Repair slew, setup and hold on the routed estimates, since the detours round
# the partitions are longer than placement assumed. Slew and hold are
# repaired with the test controls free: the port buffers of the steering
# stage left scan_en on one sg13g2_buf_2 with a slew of 4.3 ns, and hold must
# cover the shift paths. The smallest buffers are kept out, and the steering
# stops are not removed, because one sg13g2_buf_1 drove 1.4 mm of test_mode
# and one stop drove 3.7 mm to the next once repair had taken the stops
# between them out (run top-c4-route-f).
set_dont_use [get_lib_cells $repair_dont_use]
proc free_test_controls {} {
  foreach port [get_ports -quiet {test_mode scan_en}] {
    catch {unset_case_analysis $port}
  }
}
proc route_changes {} {
  global build
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_repair.rpt
}
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_repair.rpt
estimate_parasitics -global_routing
free_test_controls
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
route_changes
read_constraints
estimate_parasitics -global_routing
repair_timing -setup -skip_last_gasp -skip_buffer_removal
free_test_controls
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin

# Mend the hold misses that repair left, with delay cells ahead of their
# pins. Repair left u_edge3/obs_beam[0] at -1.02 ns on its scan input.
set misses {}
foreach path [find_timing_paths -path_delay min -group_path_count 50 -endpoint_path_count 1 -slack_max 0.0] {
  lappend misses [get_full_name [get_property $path endpoint]] [get_property $path slack]
}
estimate_parasitics -placement
global_route -start_incremental
set mended 0
foreach {name slack} $misses {
  set cells [expr {int(ceil(($hold_margin - $slack) / $root_delay_time))}]
  for {set count 0} {$count < $cells} {incr count} {
    incr mended
    insert_buffer -buffer_cell $root_delay_cell -load_pins [get_pins $name] \
      -buffer_name hold_mend_$mended -net_name hold_mend_net_$mended
  }
  puts [format "hold mended at %s (%.3f ns) with %d delay cells" $name $slack $cells]
}
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_repair.rpt

# Repair slew once more on the routes of the nets that the repair made, which
# the estimate above could not see yet.
estimate_parasitics -global_routing
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
route_changes

# Repair hold again after those routes, which left a hold miss of 0.04 ns.
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin
route_changes
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
report_area "after repair at global route"

# Count the nets whose guides run inside a partition, beyond the reach of its pins.
set inner [expr {round(15.0 * [$block getDbUnitsPerMicron])}]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  set box [$inst getBBox]
  lappend partitions [list [expr {[$box xMin] + $inner}] [expr {[$box yMin] + $inner}] \
    [expr {[$box xMax] - $inner}] [expr {[$box yMax] - $inner}]]
}
set across {}
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set inside 0
    foreach partition $partitions {
      lassign $partition x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} { set inside 1 }
    }
    if {$inside} {
      lappend across [$net getName]
      break
    }
  }
}
puts "nets across partitions: [llength $across]"
foreach name [lrange $across 0 19] { puts "  $name" }

# Report in function mode, with the test controls held again.
read_constraints
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# Repair antennas with diodes, then legalize them.
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin_global -allow_congestion
check_placement -verbose
check_antennas

# Every trunk takes the rule again, the nets that balance and repair made
# among them, and the trunks are routed globally once more, alone, with the
# other nets made special for the while and their guides kept. Among the
# other nets, the router found no room for the trunk rule on up to 33 trunks
# and routed those without it (GRT-0273), so that their guides could not hold
# the rule's width and spacing.
set ruled 0
foreach net [trunk_nets] {
  $net setNonDefaultRule $trunk_rule
  incr ruled
}
puts "$ruled trunks on rule [$trunk_rule getName]"
set kept [dict create]
set made_special {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  dict set kept $net $guides
  $net setSpecial
  lappend made_special $net
}
global_route -congestion_iterations $trunk_congestion_iterations -allow_congestion \
  -congestion_report_file $build/reports/trunk_congestion.rpt -verbose
foreach net $made_special {
  $net clearSpecial
  $net clearGuides
}
# A new guide goes to the head of its net's list, so they are made again last
# first (see trunk_route.tcl).
dict for {net guides} $kept {
  foreach entry [lreverse $guides] {
    lassign $entry layer via x0 y0 x1 y1 congested jumper term
    set guide [odb::dbGuide_create $net $layer $via [odb::Rect x $x0 $y0 $x1 $y1] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $term
  }
}
puts "trunks routed globally alone, [llength $made_special] other nets' guides kept"

save_stage $::env(OUTPUT)
