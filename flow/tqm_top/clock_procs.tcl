# Top clock balance

# Read the partition's clock latency from its slow view.
proc partition_latency {} {
  global macro_views partition_master partition_latency_limit
  set view [open [lindex $macro_views(own) 1]/${partition_master}_slow_1p08V_125C.lib]
  set text [read $view]
  close $view
  set latencies [regexp -all -inline {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text]
  if {![llength $latencies]} {
    error "the partition's slow view gives no max_clock_tree_path on its clock pin"
  }
  set latency [lindex $latencies 1]
  if {$latency > $partition_latency_limit} {
    error "the partition's view gives a clock latency of $latency ns, over $partition_latency_limit ns: its tree is not built"
  }
  return $latency
}

# Clock pins below a net, through buffers and inverters, stopping at the gates
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set output [$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]]
      if {[$output getNet] ne "NULL"} { lappend sinks {*}[clock_sinks [$output getNet]] }
    } elseif {![string match sg13g2_antenna* $master]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc mean_arrival {iterms} {
  set total 0.0
  set count 0
  foreach iterm $iterms {
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  if {!$count} { error "no clock arrival at [llength $iterms] clock pins" }
  return [expr {$total / $count}]
}

# Delay cells and buffers for a delay, from their delay in the tree at the
# slow corner, so that one move inserts them all
proc delay_cells {delay} {
  global root_delay_cell root_delay_time balance_buffer balance_buffer_time
  set cells {}
  set slow [expr {int($delay / $root_delay_time)}]
  for {set count 0} {$count < $slow} {incr count} { lappend cells $root_delay_cell }
  set fast [expr {round(($delay - $slow * $root_delay_time) / $balance_buffer_time)}]
  for {set count 0} {$count < $fast} {incr count} { lappend cells $balance_buffer }
  if {![llength $cells]} { lappend cells $balance_buffer }
  return $cells
}

# Balance a gated branch against the target arrival (the latest group of the
# clock frame). A late branch has its gate fed from one level further up the
# tree at a time, and an early one gets delay cells and buffers ahead of it,
# because the tree builder counts a gate as a sink and leaves the branch below
# it out of its balance. The caller's clock_insert adds a cell, and its
# clock_estimate updates the parasitics after each move.
proc balance {clock_pin sinks offset} {
  global balance_limit balance_tolerance balance_buffer balance_count target clock_leaf_sinks
  set inst [$clock_pin getInst]
  set pin_name [$inst getName]/[[$clock_pin getMTerm] getName]
  set mean [expr {[mean_arrival $sinks] + $offset}]
  set start $mean
  set moves 0
  for {set step 0} {$step < $balance_limit} {incr step} {
    if {$mean - $target > $balance_tolerance} {
      set net [$clock_pin getNet]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} { set driver [$iterm getInst] }
      }
      # A gate climbs no further than its group's tap (see clock_frame.tcl).
      if {$driver eq "" || [string match clock_tap_* [$driver getName]]} break
      set parent [[$driver findITerm A] getNet]
      if {[llength [$parent getITerms]] > $clock_leaf_sinks} break
      $clock_pin disconnect
      $clock_pin connect $parent
      if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
      }
    } elseif {$target - $mean > $balance_tolerance} {
      foreach cell [delay_cells [expr {$target - $mean}]] {
        clock_insert $pin_name $cell
        [$clock_pin getNet] setSigType CLOCK
      }
    } else {
      break
    }
    incr moves
    clock_estimate
    set mean [expr {[mean_arrival $sinks] + $offset}]
  }
  puts [format "%s: %d clock pins, mean arrival %.3f ns, %.3f ns after %d moves" $pin_name [llength $sinks] $start $mean $moves]
}

# Give each group of register clock pins that stands far from the rest of its
# leaf a buffer of its own. The leaves of the edge registers follow their
# pins along the die edge, and one of 1.2 mm left 426 ps of clock slew at
# the typical corner in run top-c4-route-f.
proc split_long_leaves {} {
  global clock_leaf_span clock_group_reach clock_split_buffer
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
    # The clock frame's taps and spine leaves (clock_frame.tcl) drive their
    # runs of clock pins along a channel on purpose: split, each of them became
    # a trunk beside the chain.
    if {[regexp {^clock_(tap|leaf)_net_} [$net getName]]} continue
    lappend nets $net
  }
  foreach net $nets {
    set driver ""
    set points {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      lassign [$iterm getAvgXY] found x y
      if {!$found} { lassign [$inst getLocation] x y }
      set point [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      if {[$iterm isOutputSignal]} {
        set driver $point
      } elseif {![regexp {^sg13g2_(buf|inv|antenna)} $master] && ![[$inst getMaster] isBlock]} {
        lappend points [list $iterm {*}$point]
      }
    }
    if {$driver eq "" || [llength $points] < 2} continue
    lassign $driver driver_x driver_y
    set far 0.0
    foreach point $points {
      lassign $point iterm x y
      set far [expr {max($far, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
    if {$far <= $clock_leaf_span} continue

    # Group the pins round the one farthest from the driver, then the next.
    set groups {}
    while {[llength $points]} {
      set farthest -1.0
      foreach point $points {
        lassign $point iterm x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$distance > $farthest} { set farthest $distance; set seed $point }
      }
      lassign $seed seed_iterm seed_x seed_y
      set group {}
      set rest {}
      foreach point $points {
        lassign $point iterm x y
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $clock_group_reach} { lappend group $point } else { lappend rest $point }
      }
      lappend groups $group
      set points $rest
    }

    # Buffer every group that lies beyond the span, at its centre.
    foreach group $groups {
      set sum_x 0.0
      set sum_y 0.0
      set pins {}
      foreach point $group {
        lassign $point iterm x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      if {abs($x - $driver_x) + abs($y - $driver_y) <= $clock_leaf_span} continue
      incr count
      insert_buffer -buffer_cell $clock_split_buffer -load_pins $pins -location [list $x $y] \
        -buffer_name clock_split_$count -net_name clock_split_net_$count
      [[lindex $group 0 0] getNet] setSigType CLOCK
      puts [format "  %s: %d clock pins %.0f um from the driver get clock_split_%d" [$net getName] [llength $group] \
        [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $count]
    }
  }
  puts "clock leaves split: $count buffers"
}
