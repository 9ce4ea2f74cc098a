# Timing repair on the routed database

source flow/scripts/common.tcl
source flow/$level/back_end.tcl
source flow/scripts/post_place.tcl
source flow/scripts/trunk_hold.tcl
source flow/scripts/held_route.tcl
load_built_stage $::env(INPUT)

# Run a command with repair_timing seeing an unrouted design, so that it
# keeps the parasitics source that estimate_parasitics set.
proc estimate_on_placement {body} {
  rename ::design_is_routed ::design_is_routed_kept
  proc ::design_is_routed {args} { return 0 }
  catch {uplevel 1 $body} result options
  rename ::design_is_routed {}
  rename ::design_is_routed_kept ::design_is_routed
  return -options $options $result
}
free_test_controls
set block [ord::get_db_block]

# Time the routed wires as the extraction stage gave them at this corner.
# A setup round estimates every wire from placement instead. With extracted
# wires, each net that the repair changed was then timed with no wire at all
# (EST-0027) and no net could be rebuffered (RSZ-0075), so the second round of
# run lane-c4-route-f read -0.047 ns on its own figures and -0.301 ns at
# sign-off. On that round's database the placement estimate read -0.165 ns at
# ref_e_q against -0.301 ns extracted, and -0.526 ns in u_farrow against
# -0.245 ns, so the setup margin below covers the optimistic side.
set repairs $::env(ECO_REPAIR)
set wires estimated
if {[info exists ::env(ECO_WIRES)]} { set wires $::env(ECO_WIRES) }
if {"setup" in $repairs && $wires eq "estimated"} {
  estimate_parasitics -placement
  set setup_margin 0.15
} elseif {"setup" in $repairs} {
  # A sizing round on extracted wires follows the estimated one, since the
  # placement estimate was optimistic in u_accum: after the estimated round
  # of run lane-c4-route-f its ref_e_q sums read -0.54 ns extracted. The
  # resizer times a resized cell's nets as if they had no wire, so the round
  # sizes in passes and reads the extracted wires again after each.
  read_spef $::env(ECO_SPEF)
  set setup_margin 0.1
  set sizing_passes 4
} else {
  read_spef $::env(ECO_SPEF)
  set setup_margin 0.03
}
report_tns
report_wns
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e9}]
puts [format "before repair: setup %.3f ns, hold %.3f ns" $setup_slack $hold_slack]

# Leave a database that meets the corner as it is.
if {($setup_slack >= 0 || "setup" ni $repairs) && ($hold_slack >= 0 || "hold" ni $repairs)} {
  puts "nothing to repair at $::SIGNOFF_CORNER"
  save_stage $::env(OUTPUT)
  exit
}

# Remember each cell's master and place, to find what the repair touched.
set before [dict create]
set buffer_nets [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  dict set before [$inst getName] [list $master [$inst getLocation]]
  if {[regexp {_(buf|inv)_[0-9]+$|dlygate} $master]} {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets [$net getName] }
    }
    dict set buffer_nets [$inst getName] $nets
  }
}

# Keep the clock network out of the repair. The incremental global route leaves
# rerouted clock nets without full guides, and 424 of them were open after the
# first slow round of run lane-c4-route-d.
set clock_cells {}
set clock_nets {}
set sink_masters {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  lappend clock_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isOutputSignal] || [regexp {_(buf|inv)_[0-9]+$|antennanp} $master]} {
      lappend clock_cells $inst
    } else {
      lappend sink_masters $master
    }
  }
}
set clock_cells [lsort -unique $clock_cells]
foreach inst $clock_cells { $inst setDoNotTouch 1 }
foreach net $clock_nets { $net setDoNotTouch 1 }
puts "[llength $clock_cells] cells on [llength $clock_nets] clock nets kept as they are"

# Hold the data nets into those cells too (the gates' enables), since
# repair_design stops on a net whose load it may not buffer (RSZ-3006).
set held 0
foreach inst $clock_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isOutputSignal] || [$net getSigType] in {CLOCK POWER GROUND}} continue
    $net setDoNotTouch 1
    lappend clock_nets $net
    incr held
  }
}
puts "$held data nets into clock cells kept as they are"

# Hold the other loads and the buffers on those nets too. The setup repair
# swapped the inputs of a load on a held enable net and stopped with ODB-0372
# (_26_ on u_config's gate enable, first round of run lane-c4-route-g).
set held_cells {}
foreach net [lrange $clock_nets [expr {[llength $clock_nets] - $held}] end] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch]} continue
    if {[$iterm isOutputSignal] && ![regexp {_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} continue
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
lappend clock_cells {*}$held_cells
puts "[llength $held_cells] other cells on those nets kept as they are"

# Bar resizing of the registers, gates and memories on clock nets, whose clock
# pins would move off their routed wires. Held as dont_touch instead, they
# stopped repair_design from buffering their data inputs (RSZ-3006 at
# u_accum werr_q[5] in run lane-c4-route-e).
set sink_masters [lsort -unique $sink_masters]
set_dont_use $sink_masters
puts "clock sink masters barred from resizing: $sink_masters"

# Repair on the extracted parasitics, with new wires estimated by global route.
remove_fillers
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_trunk_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
report_area "before repair"
# Extracted slack came within 15 ps of sign-off's in run lane-c4-route-c, so a
# small margin covers the wires that the router changes again.
set hold_margin 0.03
# Keep the weakest buffers and the delay cells out of the design and setup
# repairs. In run lane-c4-route-f two sg13g2_buf_1 splitting the fanout of
# u_track s4_read cost 1.07 ns at sign-off (-0.720 ns into u_farrow), and
# with those barred the second round split it with an sg13g2_dlygate4sd2_1
# (0.75 ns, -0.245 ns at sign-off).
set weak_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
if {"setup" in $repairs} {
  # Estimate again, since removing the fillers left the estimate stale
  # (EST-0104 at repair_design).
  if {$wires eq "estimated"} {
    estimate_parasitics -placement
  }
  set_dont_use $weak_buffers
  repair_design -slew_margin 5 -cap_margin 5
  if {$wires eq "estimated"} {
    # repair_timing times a routed design on its global routes (it sets the
    # parasitics source to detailed_routing when design_is_routed holds), and
    # so rebuffers from the global router's routes, not from the placement
    # estimate above. With the trunks laid first, the first round of run
    # lane-c4-route-h stopped there: a rebuffer that repair_timing took back
    # left the global route of u_rotator/_04354_ reaching one of its two
    # loads (RSZ-0074, found route to 1 pins, expected 2). So the round keeps
    # the placement estimate for its rebuffering as well.
    estimate_on_placement { repair_timing -setup -setup_margin $setup_margin -repair_tns 100 }
  } else {
    # Size only, since a net that keeps its pins keeps its extracted wire.
    # With one pass and a margin of 0.25 ns, run lane-c4-route-g read
    # -0.074 ns before the round and -0.14 ns at sign-off after it.
    for {set pass 1} {$pass <= $sizing_passes} {incr pass} {
      repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
        -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
      read_spef $::env(ECO_SPEF)
      set setup_slack [expr {[sta::worst_slack_cmd max] * 1e9}]
      puts [format "sizing pass %d: setup %.3f ns on the extracted wires" $pass $setup_slack]
      if {$setup_slack >= $setup_margin} break
    }
  }
  unset_dont_use $weak_buffers
  report_area "after setup repair"
}
if {"hold" in $repairs} {
  repair_timing -hold -hold_margin $hold_margin
  report_area "after hold repair"
}

# Legalize new and resized cells only: every other cell is locked meanwhile.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  set status [$inst getPlacementStatus]
  if {$status in {PLACED}} {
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
foreach inst $clock_cells { $inst setDoNotTouch 0 }
foreach net $clock_nets { $net setDoNotTouch 0 }

# Route again every net on a new, resized or moved cell.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getSigType] eq "CLOCK"} {
      error "clock net [$net getName] is on changed cell $name"
    }
    dict set touched [$net getName] $net
  }
}

# Route again the nets of removed buffers too: the net that remains takes
# over the other's loads, which are unchanged cells.
set removed 0
dict for {name nets} $buffer_nets {
  if {[$block findInst $name] ne "NULL"} continue
  incr removed
  foreach net_name $nets {
    set net [$block findNet $net_name]
    if {$net ne "NULL"} { dict set touched $net_name $net }
  }
}
puts "$removed buffers removed"
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "[dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt

filler_placement $filler_cells
global_connect

# With the trunks laid first (make TRUNKS_FIRST=1), hold the routed trunk nets
# as special wiring through the routes below, and
# give them their wires back after. Read back from a saved database, their
# wires came out of a second detailed route open at pins (425 of them after
# the slow round of run lane-c4-route-d); routed again from their guides, they
# left the trunk layers where the router joined nearby pins below them.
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
detailed_route_held -output_drc $build/reports/eco_drc.rpt -verbose 1
for {set round 1} {$round <= $antenna_rounds_routed && [check_antennas]} {incr round} {
  puts "antenna round $round after the repair"
  remove_fillers
  repair_antennas $antenna_diode -iterations 1 -ratio_margin 10
  filler_placement $filler_cells
  global_connect
  check_placement_held
  detailed_route_held -output_drc $build/reports/eco_drc.rpt -verbose 1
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
  error "$unrouted nets have no wires after the repair"
}

save_stage $::env(OUTPUT)
