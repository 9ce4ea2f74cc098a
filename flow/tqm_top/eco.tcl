# Top timing repair on the routed database

source flow/scripts/common.tcl
source flow/tqm_top/back_end.tcl
source flow/scripts/post_place.tcl
source flow/tqm_top/eco_settings.tcl
read_libraries
read_db $::env(INPUT)
set block [ord::get_db_block]

# Read the extracted wires before the constraints. The port budgets follow the
# registers' mean clock arrival, and taken from the estimate they moved the
# reference of the obs2 ports by 0.05 ns, which hid the worst port hold miss
# of run top-c4-route-h.
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
free_test_controls
set repairs $::env(ECO_REPAIR)

proc slew_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

proc report_round {label} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  set tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
  puts [format "%s: setup %.3f ns (TNS %.2f), hold %.3f ns, %d slew or load violations" \
    $label $setup $tns $hold [slew_violations]]
  return [list $setup $hold]
}

# Time every net that kept its name and pins on its extracted wire again. A
# resized cell's nets lose their parasitics in the resizer, which then reads
# them without wire (EST-0027) and takes the repair for done.
proc time_extracted {label} {
  read_spef $::env(ECO_SPEF)
  return [report_round $label]
}

# Driver, loads and diodes of a net named for a split, while it has one load
# that is not yet a split buffer
proc split_candidate {name} {
  global block antenna_diode
  set net [$block findNet $name]
  if {$net eq "NULL"} { return "" }
  set driver ""
  set loads {}
  set diodes {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$inst getMaster] getName] eq $antenna_diode} {
      lappend diodes $inst
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] != 1 || [string match antenna_split* [[[lindex $loads 0] getInst] getName]]} {
    return ""
  }
  return [list $driver [lindex $loads 0] $diodes]
}

set splits 0
foreach {name cell} $antenna_splits {
  if {[split_candidate $name] ne ""} { incr splits }
}

lassign [report_round "before repair"] setup_slack hold_slack
if {($setup_slack >= 0 || "setup" ni $repairs) && ($hold_slack >= 0 || "hold" ni $repairs)
    && ([slew_violations] == 0 || "design" ni $repairs) && $splits == 0} {
  puts "nothing to repair at $::SIGNOFF_CORNER"
  save_stage $::env(OUTPUT)
  exit
}

# Remember each cell's master and place, to find what the repair touched.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Open the incremental global route, which follows every change from here on
remove_fillers
set_routing_layers -signal [join $routing_layers -] -clock [lindex $clock_trunk_layers 0]-[lindex $clock_trunk_layers end]
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
report_area "before repair"

# Move clock pins onto the leaf named for them (see eco_settings.tcl).
set changed_clock_nets {}
foreach {pin leaf} $clock_pin_moves {
  set inst [$block findInst [join [lrange [split $pin /] 0 end-1] /]]
  set iterm [$inst findITerm [lindex [split $pin /] end]]
  set old [$iterm getNet]
  set new [$block findNet $leaf]
  if {$old eq $new} continue
  $iterm disconnect
  $iterm connect $new
  lappend changed_clock_nets $old $new
  puts "$pin moved from [$old getName] to $leaf"
}

# Buffer the clock port's loads beside the port (see eco_settings.tcl).
set port [$block findBTerm clk]
if {[llength $clock_port_loads] && [get_full_name [get_nets -of_objects [lindex [get_pins $clock_port_loads] 0]]] eq [[$port getNet] getName]} {
  set port_box [$port getBBox]
  insert_buffer -buffer_cell $clock_port_buffer -load_pins [get_pins $clock_port_loads] \
    -location [list [microns [$port_box xMin]] [expr {[microns [$port_box yMin]] + $clock_port_offset}]] \
    -buffer_name clock_port_buffer -net_name clock_port_net
  set branch [$block findNet [get_full_name [get_nets -of_objects [lindex [get_pins $clock_port_loads] 0]]]]
  $branch setSigType CLOCK
  lappend changed_clock_nets [$port getNet] $branch
  puts "clock port branch to $clock_port_loads buffered by $clock_port_buffer"
}
if {[llength $changed_clock_nets]} {
  time_extracted "after the clock changes"
}

# Split each net named in eco_settings.tcl halfway between its driver and its
# load, and take off the diodes that the antenna rounds left on it.
foreach {name cell} $antenna_splits {
  set found [split_candidate $name]
  if {$found eq ""} continue
  lassign $found driver load diodes
  foreach diode $diodes { odb::dbInst_destroy $diode }
  lassign [$driver getAvgXY] ok x0 y0
  lassign [$load getAvgXY] ok x1 y1
  insert_buffer -buffer_cell $cell -load_pins [sta::find_pin [[$load getInst] getName]/[[$load getMTerm] getName]] \
    -location [list [microns [expr {($x0 + $x1) / 2}]] [microns [expr {($y0 + $y1) / 2}]]] -buffer_name antenna_split
  puts "$name split ahead of [[$load getInst] getName], [llength $diodes] diodes taken off"
}

# Keep the clock network as it is. Partitions and memories have no other size
# to take, and held as dont_touch they stop repair_design on every net into
# them (RSZ-3006 at u_lane2 cfg_valid).
set held_cells {}
set clock_nets {}
set sink_masters {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  lappend clock_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$iterm isOutputSignal] || [regexp {_(buf|inv)_[0-9]+$|antennanp|dlygate} [$master getName]]} {
      lappend held_cells $inst
    } else {
      lappend sink_masters [$master getName]
    }
  }
}
set held_cells [lsort -unique $held_cells]
foreach inst $held_cells { $inst setDoNotTouch 1 }
foreach net $clock_nets { $net setDoNotTouch 1 }
puts "[llength $held_cells] cells on [llength $clock_nets] clock nets kept as they are"

# Hold the gates' enables and other data nets into clock cells, since
# repair_design stops on a net whose load it may not buffer (RSZ-3006).
set held_nets 0
foreach inst $held_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isOutputSignal] || [$net getSigType] in {CLOCK POWER GROUND}} continue
    $net setDoNotTouch 1
    lappend clock_nets $net
    incr held_nets
  }
}
puts "$held_nets data nets into clock cells kept as they are"

# Bar every size of each register and gate family on the clock, so that no
# clock pin moves off its routed wire.
set barred {}
foreach master [lsort -unique $sink_masters] {
  regsub {_[0-9]+$} $master {} family
  foreach cell [get_lib_cells ${family}_*] { lappend barred [$cell name] }
}
set barred [lsort -unique $barred]
set_dont_use $barred
puts "clock sink families barred from resizing: $barred"

# Pins over a slew or load limit, with the net and driver of each, once a net
proc limit_violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set report [sta::redirect_string_end]
  set found {}
  set nets {}
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} continue
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || $net in $nets} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} continue
    lappend nets $net
    lappend found [list $name $net $driver]
  }
  return $found
}

# A size two steps up in the cell's own family, or the largest there is
proc stronger_cell {master barred} {
  if {![regexp {^(.*)_([0-9]+)$} $master -> family size]} { return "" }
  set larger {}
  foreach cell [get_lib_cells -quiet ${family}_*] {
    set name [$cell name]
    if {$name in $barred || ![regexp {_([0-9]+)$} $name -> other] || $other <= $size} continue
    lappend larger [list $other $name]
  }
  set larger [lsort -integer -index 0 $larger]
  if {![llength $larger]} { return "" }
  return [lindex $larger [expr {min(1, [llength $larger] - 1)}] 1]
}

# Size for slew, load and setup, on the extracted wires each round. Sizing
# keeps every net's name and pins, so that the next round times all of them
# on their wires again. repair_design was tried here first: it placed its
# repeaters on each net's straight tree, two of them across u_lane0, whose
# wires the router could not take off the partition (103 shorts after 20
# passes).
set_dont_use $weak_buffers
set fixed_cells [concat $barred $weak_buffers]
for {set round 1} {$round <= $sizing_rounds} {incr round} {
  if {"design" in $repairs} {
    set resized 0
    foreach entry [limit_violations] {
      lassign $entry name net driver
      set inst [$driver getInst]
      if {[$inst isDoNotTouch]} continue
      set cell [stronger_cell [[$inst getMaster] getName] $fixed_cells]
      if {$cell eq ""} continue
      replace_cell [sta::find_instance [$inst getName]] $cell
      incr resized
    }
    puts "round $round: $resized drivers over a slew or load limit sized up"
  }
  if {"setup" in $repairs} {
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 \
      -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
  }
  lassign [time_extracted "sizing round $round"] setup_slack hold_slack
  if {($setup_slack >= $eco_setup_margin || "setup" ni $repairs) && ([slew_violations] == 0 || "design" ni $repairs)} break
}
unset_dont_use $weak_buffers
report_area "after sizing"

# Buffer each net still over a limit right after its driver, which sizing
# may not or cannot change (a register, a gate without a stronger size). The
# buffer stands at the driver, so that the net keeps its route.
if {"design" in $repairs} {
  set buffered 0
  foreach entry [limit_violations] {
    lassign $entry name net driver
    lassign [$driver getAvgXY] found x y
    incr buffered
    insert_buffer -buffer_cell $slew_buffer -net [sta::find_net [$net getName]] \
      -location [list [microns $x] [microns $y]] -buffer_name slew_buffer_$buffered
  }
  puts "$buffered nets buffered after their drivers"
  time_extracted "after the slew buffers (new nets without wire)"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Hold, port inputs included
if {"hold" in $repairs} {
  repair_timing -hold -hold_margin $eco_hold_margin
  report_round "after hold repair (new nets without wire)"
  report_area "after hold repair"
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# Legalize new and resized cells only: every other cell is locked meanwhile.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Free the clock network again, since antenna diodes may join its nets.
foreach inst $held_cells { $inst setDoNotTouch 0 }
foreach net $clock_nets { $net setDoNotTouch 0 }

# Route again every net on a new, resized or moved cell, and the clock nets
# that changed.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getSigType] eq "CLOCK" && $net ni $changed_clock_nets} {
      error "clock net [$net getName] is on changed cell $name"
    }
    dict set touched [$net getName] $net
  }
}
foreach net $changed_clock_nets {
  dict set touched [$net getName] $net
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "[dict size $touched] nets to route again"
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/eco_congestion.rpt

filler_placement $filler_cells
global_connect

# Route the trunk nets again from their guides. A router started on a saved
# database reads their routed paths at the layer's own width, and left 42
# trunks open that way in run top-c4-route-e.
set trunks 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr trunks
  }
}
puts "$trunks trunk nets to route again"

set_thread_count $route_threads
detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
for {set round 1} {$round <= $antenna_rounds_routed && [check_antennas]} {incr round} {
  puts "antenna round $round after the repair"
  remove_fillers
  repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin_routed
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
  detailed_route -output_drc $build/reports/eco_antenna_drc_$round.rpt -droute_end_iter $route_iterations -verbose 1
}
set_thread_count 4
check_antennas -report_file $build/reports/eco_antenna.rpt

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
  error "$unrouted nets have no wires after the repair"
}

save_stage $::env(OUTPUT)
