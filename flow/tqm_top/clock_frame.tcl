# Top clock frame: a root buffer beside the clk port, buffer chains along the
# channels, and a tap buffer for each group of clock pins, below which the tree
# builder builds that group's own tree.
#
# Built by the tree builder alone, the tree took its branch points inside the
# partitions, and its buffers, legalized into the channels, left up to 16
# trunks side by side in a channel across a partition row (run
# top-c4-groute-k), where TopMetal1 holds about seven at double width and
# spacing. With the frame, each channel carries one chain, and every group
# gets its delay at its own tap.
#
# Groups: "strip" for the clock pins of the south strip and H0, the partition's
# instance name for its clock pin, a clock gate's instance name (with "_" for
# "/") for a gate outside the strip, and c<column>_b<band> for the pins in the
# band of rows <band> (1 the lower partition row, 2 H1, 3 the upper row, 4 the
# north gap) nearest to channel column <column> (0 V0, 2 V1, 4 V2).

# Group of a clock pin
proc frame_group {iterm} {
  global bounds_x bounds_y partition_master
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq $partition_master} { return [$inst getName] }
  lassign [pin_point $iterm] x y
  set row [band $y $bounds_y]
  if {$row == 0} { return strip }
  # A clock gate outside the strip is a group of its own, so that its tap's
  # delay balances the gate's registers: on a tap shared with free registers,
  # the edge gates' branches stood 0.1 to 0.35 ns late after climbing to it.
  if {[string match *slgcp* [[$inst getMaster] getName]]} { return [string map {/ _} [$inst getName]] }
  return c[frame_column $x]_b$row
}

# Channel column whose middle lies nearest to a point's x
proc frame_column {x} {
  global bounds_x columns
  set best ""
  for {set column 0} {$column < $columns} {incr column 2} {
    set distance [expr {abs($x - [centre $column $bounds_x])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $column
      set best_distance $distance
    }
  }
  return $best
}

# Inner channel column (between partitions) nearest to a point's x
proc frame_inner_column {x} {
  global bounds_x columns
  set best ""
  for {set column 2} {$column < $columns - 1} {incr column 2} {
    set distance [expr {abs($x - [centre $column $bounds_x])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $column
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "clock frame: no channel column between partitions" }
  return $best
}

proc mean_point {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [pin_point $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Place of a partition's tap: just outside its clock pin, on the side it faces
proc frame_outside {iterm} {
  global macro_halo
  set box [box_microns [[$iterm getInst] getBBox]]
  lassign [pin_point $iterm] x y
  lassign $box x0 y0 x1 y1
  set reach [expr {$macro_halo + 2.0}]
  set sides [list [expr {$y - $y0}] [list $x [expr {$y0 - $reach}]] [expr {$y1 - $y}] [list $x [expr {$y1 + $reach}]] \
    [expr {$x - $x0}] [list [expr {$x0 - $reach}] $y] [expr {$x1 - $x}] [list [expr {$x1 + $reach}] $y]]
  return [lindex [lsort -real -stride 2 -index 0 $sides] 1]
}

# Way from the root to a tap, as points: along H0 to the tap's column, up the
# column, and along H1 or the tap's own row to the tap. The strip's tap takes
# the straight way.
proc frame_way {group root tap} {
  global bounds_x bounds_y
  lassign $root root_x root_y
  lassign $tap tap_x tap_y
  if {$group eq "strip"} { return [list $root $tap] }
  set line_y [centre 0 $bounds_y]
  set row [band $tap_y $bounds_y]
  set points [list $root [list $root_x $line_y]]
  if {$row == 0} {
    lappend points [list $tap_x $line_y] $tap
    return $points
  }
  # A partition's way takes an inner column, so that the outer ones feed
  # registers alone and can take their delay at their foot (balance_groups).
  set column [frame_column $tap_x]
  if {[string match u_lane* $group]} { set column [frame_inner_column $tap_x] }
  set column_x [centre $column $bounds_x]
  lappend points [list $column_x $line_y]
  if {$row % 2 == 0} {
    # a channel row: up the column to its middle, then along it
    set channel_y [centre $row $bounds_y]
    lappend points [list $column_x $channel_y] [list $tap_x $channel_y] $tap
  } else {
    lappend points [list $column_x $tap_y] $tap
  }
  return $points
}

# Chain nodes along a way, one every spacing um from the root, as
# {key x y parent}; the same way from the root gives the same nodes, so that
# ways share their chain as far as they run together. Returns the key of the
# node that drives the way's end.
proc frame_nodes {points spacing} {
  global frame_node
  set parent root
  set carried 0.0
  for {set index 1} {$index < [llength $points]} {incr index} {
    lassign [lindex $points [expr {$index - 1}]] x0 y0
    lassign [lindex $points $index] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set along [expr {$spacing - $carried}]
    while {$along < $length - 1e-6} {
      set share [expr {$along / $length}]
      set x [expr {$x0 + ($x1 - $x0) * $share}]
      set y [expr {$y0 + ($y1 - $y0) * $share}]
      set key [format "%.0f,%.0f" $x $y]
      if {![dict exists $frame_node $key]} { dict set frame_node $key [list $x $y $parent] }
      set parent $key
      set along [expr {$along + $spacing}]
    }
    set carried [expr {$length - ($along - $spacing)}]
  }
  return $parent
}

proc frame_cell {master name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc frame_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Build the frame on the clk port's net, whose loads are the clock pins.
# Returns the nets that the tree builder is to build below: the strip's tap
# net. The other groups get a spine each (frame_spine).
proc build_frame {} {
  global frame_node clock_root_buffer clock_chain_buffer clock_chain_spacing clock_tap_buffer partition_master
  set block [ord::get_db_block]
  set port [$block findBTerm clk]
  set clk [$port getNet]

  # Clock gates stand at the middle of their registers, so that a gate's
  # branch is as short as the placement allows, and its group is theirs.
  set dbu [$block getDbUnitsPerMicron]
  foreach iterm [$clk getITerms] {
    set inst [$iterm getInst]
    if {![string match *slgcp* [[$inst getMaster] getName]]} continue
    set loads {}
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$load isInputSignal]} { lappend loads $load }
    }
    if {![llength $loads]} continue
    lassign [mean_point $loads] x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  }

  set groups [dict create]
  foreach iterm [$clk getITerms] {
    dict lappend groups [frame_group $iterm] $iterm
  }

  lassign [pin_point $port] port_x port_y
  set core_y0 [lindex [box_microns [$block getCoreArea]] 1]
  set root [list $port_x [expr {$core_y0 + 2.0}]]
  set frame_node [dict create]
  set taps [dict create]
  dict for {group iterms} $groups {
    if {[string match u_lane* $group]} {
      set tap [frame_outside [lindex $iterms 0]]
    } else {
      set tap [mean_point $iterms]
    }
    dict set taps $group [list $tap [frame_nodes [frame_way $group $root $tap] $clock_chain_spacing]]
  }

  # Root buffer beside the port, chain buffers at the nodes, in order from the root.
  set root_buffer [frame_cell $clock_root_buffer clock_root {*}$root]
  set root_net [frame_net clock_root_net]
  [$root_buffer findITerm A] connect $clk
  [$root_buffer findITerm X] connect $root_net
  set node_net [dict create root $root_net]
  set index 0
  set pending [dict keys $frame_node]
  # The first buffer up each outer column is named clock_column_<column>, so
  # that balance_groups finds where that column's registers take their delay.
  global bounds_x bounds_y columns
  set line_y [centre 0 $bounds_y]
  set heads [dict create]
  foreach column [list 0 [expr {$columns - 1}]] {
    set column_x [centre $column $bounds_x]
    foreach key [dict keys $frame_node] {
      lassign [dict get $frame_node $key] x y parent
      if {abs($x - $column_x) > 0.5 || $y < $line_y + 0.5} continue
      set parent_y [expr {$parent eq "root" ? [lindex $root 1] : [lindex [dict get $frame_node $parent] 1]}]
      if {$parent_y < $line_y + 0.5} { dict set heads $key clock_column_$column }
    }
  }
  while {[llength $pending]} {
    set rest {}
    foreach key $pending {
      lassign [dict get $frame_node $key] x y parent
      if {![dict exists $node_net $parent]} { lappend rest $key; continue }
      incr index
      set name [expr {[dict exists $heads $key] ? [dict get $heads $key] : "clock_chain_$index"}]
      set buffer [frame_cell $clock_chain_buffer $name $x $y]
      set net [frame_net clock_chain_net_$index]
      [$buffer findITerm A] connect [dict get $node_net $parent]
      [$buffer findITerm X] connect $net
      dict set node_net $key $net
    }
    if {[llength $rest] == [llength $pending]} { error "clock frame: chain nodes without a parent" }
    set pending $rest
  }

  # A tap for each group, with the group's clock pins moved onto its net.
  set build_nets {}
  dict for {group iterms} $groups {
    lassign [dict get $taps $group] tap node
    set buffer [frame_cell $clock_tap_buffer clock_tap_$group {*}$tap]
    set net [frame_net clock_tap_net_$group]
    [$buffer findITerm A] connect [dict get $node_net $node]
    [$buffer findITerm X] connect $net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    if {$group eq "strip"} {
      lappend build_nets [$net getName]
    } elseif {[string match *_gate_* $group]} {
      frame_spine [[[lindex $iterms 0] getInst] findITerm GCLK] $group
    } elseif {![string match u_lane* $group]} {
      frame_spine [$buffer findITerm X] $group
    }
    puts [format "clock frame: group %-8s %4d clock pins, tap at (%.0f %.0f)" $group [llength $iterms] {*}$tap]
  }
  puts "clock frame: $index chain buffers every $clock_chain_spacing um, [dict size $groups] taps"
  global_connect
  return $build_nets
}

# Leaves of a group outside the strip along one spine: its clock pins in runs
# of at most clock_leaf_sinks along the group's longer extent, each run on a
# buffer at its middle, all driven by the spine net. The tree builder's own
# trees of these groups, up to four levels on 24 to 32 registers spread along
# a channel, stood beside the chain and each other, and left up to seven
# trunks side by side in V0 across the lower row, where TopMetal1 holds about
# five (trial global routes of the frame before the spines, record Routed top
# on the loop and start mends).
proc frame_spine {driver group} {
  global clock_leaf_sinks clock_leaf_span clock_spine_leaf_buffer clock_spine_buffer
  set net [$driver getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks [list $iterm {*}[pin_point $iterm]] }
  }
  if {[llength $sinks] <= $clock_leaf_sinks} return
  # A clock gate drives its spine through a strong buffer beside it: driven by
  # the gate alone, the spine of u_edge0's observed registers left their
  # clock pins at up to 0.26 ns of slew at the slow corner, against 0.21.
  if {[string match *slgcp* [[[$driver getInst] getMaster] getName]]} {
    lassign [pin_point $driver] x y
    set buffer [frame_cell $clock_spine_buffer clock_spine_$group $x $y]
    set spine [frame_net clock_spine_net_$group]
    foreach sink $sinks {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $spine
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $spine
    set net $spine
  }
  # Runs of at most clock_leaf_sinks pins, none longer than clock_leaf_span
  # along the group's longer extent
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set along [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sinks [lsort -real -index $along $sinks]
  set runs {}
  set current {}
  foreach sink $sinks {
    if {[llength $current] == $clock_leaf_sinks
        || ([llength $current] && [lindex $sink $along] - [lindex $current 0 $along] > $clock_leaf_span)} {
      lappend runs $current
      set current {}
    }
    lappend current $sink
  }
  lappend runs $current
  if {[llength $runs] > $clock_leaf_sinks} { error "clock frame: group $group needs [llength $runs] leaves, over one spine's fanout" }
  set run -1
  foreach members $runs {
    incr run
    set members [lmap sink $members { lindex $sink 0 }]
    lassign [mean_point $members] x y
    set leaf [frame_cell $clock_spine_leaf_buffer clock_leaf_${group}_$run $x $y]
    set leaf_net [frame_net clock_leaf_net_${group}_$run]
    [$leaf findITerm A] connect $net
    [$leaf findITerm X] connect $leaf_net
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $leaf_net
    }
  }
  puts "clock frame: group $group spine with [llength $runs] leaves"
}

# Taps of the frame
proc frame_taps {} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_tap_* [$inst getName]]} { lappend taps $inst }
  }
  return $taps
}

# Mean clock arrival of a tap's group: its registers and memories, a gate's
# registers, or its partition's pin plus the partition's own latency
proc tap_arrival {tap latency} {
  global partition_master
  set sinks {}
  set gated {}
  set partition 0
  foreach iterm [clock_sinks [[$tap findITerm X] getNet]] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getName] eq $partition_master} { set partition 1 }
    if {[string match *slgcp* [$master getName]]} {
      lappend gated {*}[clock_sinks [[$inst findITerm GCLK] getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  if {![llength $sinks]} { set sinks $gated }
  if {![llength $sinks]} { return "" }
  set arrival [mean_arrival $sinks]
  if {$partition} { set arrival [expr {$arrival + $latency}] }
  return $arrival
}

# Delay cells for a delay, never more than the delay
proc frame_delay_cells {delay} {
  global root_delay_cell root_delay_time balance_buffer balance_buffer_time
  set cells {}
  set slow [expr {int($delay / $root_delay_time)}]
  for {set count 0} {$count < $slow} {incr count} { lappend cells $root_delay_cell }
  set fast [expr {int(($delay - $slow * $root_delay_time) / $balance_buffer_time)}]
  for {set count 0} {$count < $fast} {incr count} { lappend cells $balance_buffer }
  if {![llength $cells]} { lappend cells $balance_buffer }
  return $cells
}

proc group_arrivals {latency} {
  set arrivals [dict create]
  foreach tap [frame_taps] {
    set arrival [tap_arrival $tap $latency]
    if {$arrival ne ""} { dict set arrivals $tap $arrival }
  }
  return $arrivals
}

# Whether a cell lies on the way from the clock port to a tap
proc frame_upstream {tap cell} {
  set inst $tap
  for {set depth 0} {$depth < 200} {incr depth} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 0 }
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return 0 }
    if {$driver eq $cell} { return 1 }
    set inst $driver
  }
  return 0
}

# Delay cells ahead of a pin, each placed a step further along x from the point
proc frame_delay_line {pin delay x y step} {
  set count 0
  foreach cell [frame_delay_cells $delay] {
    clock_insert $pin $cell [list [expr {$x + $step * $count}] $y]
    incr count
  }
  [[sta::sta_to_db_pin [get_pins $pin]] getNet] setSigType CLOCK
  return $count
}

# Raise every group to the latest one. The registers that an outer column
# feeds take the delay that they share at the column's foot, in H0, spread
# along it: in the narrow outer channels, a tap's delay cells stood above one
# another and their short upright trunks filled TopMetal1 there. Each group
# then takes the rest ahead of its tap, at the tap. The caller's clock_insert
# adds a cell and clock_estimate updates the parasitics. Returns the target
# arrival.
proc balance_groups {latency} {
  global balance_tolerance balance_limit bounds_x bounds_y
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set arrivals [group_arrivals $latency]
  set target [tcl::mathfunc::max {*}[dict values $arrivals]]
  set root_x [lindex [[$block findInst clock_root] getLocation] 0]
  set moved 0
  foreach head [$block getInsts] {
    if {![string match clock_column_* [$head getName]]} continue
    set shared ""
    dict for {tap arrival} $arrivals {
      if {![frame_upstream $tap $head]} continue
      set need [expr {$target - $arrival}]
      if {$shared eq "" || $need < $shared} { set shared $need }
    }
    if {$shared eq "" || $shared <= $balance_tolerance} continue
    lassign [$head getLocation] x y
    set x [expr {$x / double($dbu)}]
    set step [expr {$root_x > $x * $dbu ? 15.0 : -15.0}]
    set cells [frame_delay_line [$head getName]/A $shared [expr {$x + $step}] [centre 0 $bounds_y] $step]
    puts [format "clock frame: %s delayed %.3f ns with %d cells at its foot" [$head getName] $shared $cells]
    incr moved
  }
  if {$moved} { clock_estimate }
  for {set pass 0} {$pass < $balance_limit} {incr pass} {
    set arrivals [group_arrivals $latency]
    set target [tcl::mathfunc::max {*}[dict values $arrivals]]
    set spread [expr {$target - [tcl::mathfunc::min {*}[dict values $arrivals]]}]
    # Each pass lifts the late end a little too, by up to half a buffer; stop
    # once the groups are within one and a half tolerances of each other.
    if {$pass >= 2 && $spread <= 1.5 * $balance_tolerance} break
    set moved 0
    dict for {tap arrival} $arrivals {
      if {$target - $arrival <= $balance_tolerance} continue
      lassign [$tap getLocation] x y
      set x [expr {$x / double($dbu)}]
      set y [expr {$y / double($dbu)}]
      # The cells stand side by side along the rows, westward in the east
      # half of the die and eastward in the west half: stacked above one
      # another at a tap in a channel, their short upright trunks took
      # TopMetal1 from the chain beside them.
      set step [expr {$x > [lindex $bounds_x end] / 2 ? -8.0 : 8.0}]
      frame_delay_line [$tap getName]/A [expr {$target - $arrival}] $x $y $step
      incr moved
    }
    set spread [expr {$target - [tcl::mathfunc::min {*}[dict values $arrivals]]}]
    puts [format "clock frame balance %d: target %.3f ns, groups within %.3f ns, %d groups delayed" $pass $target $spread $moved]
    if {!$moved} break
    clock_estimate
  }
  foreach tap [frame_taps] {
    set arrival [tap_arrival $tap $latency]
    if {$arrival ne ""} { puts [format "  %-28s %.3f ns" [$tap getName] $arrival] }
  }
  return $target
}

# Balance each clock gate's branch against the target.
proc balance_gates {} {
  foreach gate [[ord::get_db_block] getInsts] {
    if {![string match *slgcp* [[$gate getMaster] getName]]} continue
    balance [$gate findITerm CLK] [clock_sinks [[$gate findITerm GCLK] getNet]] 0.0
  }
}
