# Top clock tree, trunks and timing repair

source flow/scripts/common.tcl
source flow/tqm_top/back_end.tcl
source flow/tqm_top/steer_procs.tcl
load_stage $::env(INPUT)
set block [ord::get_db_block]

source flow/tqm_top/clock_procs.tcl
source flow/tqm_top/clock_frame.tcl
# The shared clock slew repair, in a namespace of its own, since the top has
# its own clock_sinks.
namespace eval ::shared { source flow/scripts/post_place.tcl }

# Estimate clock wires on the trunk layers. The platform's clock wire has four
# times their resistance, and with it a clock gate of u_edge2 moved up eight
# levels to a net 2 mm away looked late, and came out 2.6 ns early once routed
# (run top-c4-route-f).
set_wire_rc -clock -layers $clock_wire_layers

if {$partition_latency_from_views} {
  set latency [partition_latency]
  puts "partition clock latency in its slow view: $latency ns"
} else {
  set latency 0.0
  puts "partition clock pins are taken as sinks with no latency"
}

# Build the frame of chains, taps and spines (clock_frame.tcl), then the tree
# below the strip's tap, below each clock gate of the strip and from the pclk
# port. Built over the whole die, the tree took its branch points inside the
# partitions and left up to 16 trunks side by side in one channel.
steering_grid
set build_nets [build_frame]
foreach inst [$block getInsts] {
  if {![string match *slgcp* [[$inst getMaster] getName]]} continue
  lassign [pin_point [$inst findITerm CLK]] x y
  if {$y < [lindex $bounds_y 1]} { lappend build_nets [[[$inst findITerm GCLK] getNet] getName] }
}
lappend build_nets [[[$block findBTerm pclk] getNet] getName]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_leaf_sinks \
  -distance_between_buffers $clock_buffer_distance -apply_ndr none {*}$clock_tree_options \
  -clk_nets $build_nets

# Move the tree's buffers into the rows.
detailed_placement
check_placement

# Time against the built tree: the SDC's port delays follow the mean clock arrival.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew

# Split the leaves that reach far, then balance on the placement estimate:
# every group up to the latest, with the partitions counted at their pin's
# arrival plus their own latency, then every gate's branch.
split_long_leaves
detailed_placement
estimate_parasitics -placement
proc clock_estimate {} {
  detailed_placement
  estimate_parasitics -placement
}
proc clock_insert {pin cell {location {}}} {
  global balance_count
  incr balance_count
  set options [expr {[llength $location] ? [list -location $location] : {}}]
  insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] {*}$options \
    -buffer_name clock_balance_$balance_count -net_name clock_balance_net_$balance_count
}
set balance_count 0
set target [balance_groups $latency]
balance_gates

# Steer any clock net that still crosses a partition. The frame's chains and
# the groups' own trees keep to the channels, so this should find none. Such
# nets may fill a column to its capacity: held to the signals' share, a branch
# to lane 3's observed registers went round by the east edge, 9 mm and 5.6 ns
# long, in a tree built without the frame.
steering_grid
set clock_nets {}
foreach net [$block getNets] {
  if {[llength [$net getBTerms]]} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin ne "" && [sta::is_clock $pin]} { lappend clock_nets $net }
  }
}
set steered [steer $clock_nets clock_steer $clock_buffer_distance 1.0 $clock_steering_buffer]
puts "steered $steered clock connections round the partitions"
detailed_placement

# Hold every clock pin within the SDC's clock-path transition limit, which the
# timer applies to no pin (flow/scripts/post_place.tcl): the leaf buffers of
# the strip's trees far from their drivers, and the balance delay cells that
# drive a column's chain. Then steer whatever the new buffers left crossing a
# partition.
estimate_parasitics -placement
set clock_slew_left [::shared::repair_clock_slew $clock_slew_target $clock_root_buffer $clock_slew_reach 4]
if {$clock_slew_left} {
  error "$clock_slew_left clock pins still over $clock_slew_target ns"
}
steering_grid
set clock_nets {}
foreach net [$block getNets] {
  if {[llength [$net getBTerms]]} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin ne "" && [sta::is_clock $pin]} { lappend clock_nets $net }
  }
}
set steered [steer $clock_nets clock_steer_slew $clock_buffer_distance 1.0 $clock_steering_buffer]
puts "steered $steered clock connections round the partitions after the slew repair"
detailed_placement

# Read the constraints again, since the port delays follow the balanced tree.
read_constraints
estimate_parasitics -placement
report_clock_skew

# Repair setup in function mode, then hold with a margin and the test controls
# free, so that shift paths get hold repair too.
repair_timing -setup -skip_buffer_removal
foreach port [get_ports -quiet {test_mode scan_en}] {
  catch {unset_case_analysis $port}
}
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
report_area "after the tree and repair"

# Report in function mode, with the test controls held again.
read_constraints
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
set over [::shared::clock_slew_over $clock_slew_target]
puts "[llength $over] clock pins over $clock_slew_target ns after the repair"
foreach entry $over { puts [format "  %s %.3f ns" {*}$entry] }

# Walk the clock network from its ports: a net that reaches a register, a
# memory or a partition is a leaf, every other one a trunk.
proc clock_nets {net} {
  global leaves trunks
  set sinks 0
  set below {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || ([[$iterm getMTerm] getName] eq "CLK" && ![string match *slgcp* $name])} {
      incr sinks
    } elseif {[regexp {^sg13g2_(buf|inv|slgcp|dlygate)} $name]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend below [$output getNet] }
      }
    }
  }
  if {$sinks} {
    dict set leaves $net [llength [$net getITerms]]
  } else {
    lappend trunks $net
  }
  foreach next $below { clock_nets $next }
}
set leaves [dict create]
set trunks {}
foreach port {clk pclk} {
  clock_nets [[$block findBTerm $port] getNet]
}

# Put every trunk on its rule and layers.
create_ndr -name clock_trunk -width $clock_trunk_width -spacing $clock_trunk_spacing
set rule [$block findNonDefaultRule clock_trunk]
foreach net $trunks {
  $net setNonDefaultRule $rule
}
set clock_layers [lindex $clock_trunk_layers 0]-[lindex $clock_trunk_layers end]
set_routing_layers -clock $clock_layers
set widest [expr {[dict size $leaves] ? [tcl::mathfunc::max {*}[dict values $leaves]] - 1 : 0}]
puts "clock nets: [llength $trunks] trunks on $clock_layers with rule clock_trunk, [dict size $leaves] leaves of at most $widest loads"
if {$widest > $clock_leaf_sinks} {
  error "a leaf drives $widest loads, over $clock_leaf_sinks"
}

save_stage $::env(OUTPUT)
