# Shared steps of the stages after placement

# Read a database whose clock tree is built, with port delays counted from the tree.
proc load_built_stage {database} {
  global platform
  read_libraries
  read_db $database
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  source $platform/setRC.tcl
}

# Free the test controls, so that shift paths from Q to SCD are repaired too.
proc free_test_controls {} {
  foreach port [get_ports -quiet {test_mode scan_en}] {
    catch {unset_case_analysis $port}
  }
}

# Cells that pass the clock on: buffers, inverters and, from CLK, the clock gates
proc clock_output {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $master] && $pin eq "A"} {
    return [$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]]
  }
  if {[string match sg13g2_*lgcp_* $master] && $pin eq "CLK"} {
    return [$inst findITerm GCLK]
  }
  return ""
}

# Every net of the clock network as {net sinks}, sinks being the clock pins it feeds directly
proc clock_network {{port clk}} {
  set block [ord::get_db_block]
  set pending [list [[$block findBTerm $port] getNet]]
  set network {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set output [clock_output $iterm]
      if {$output eq ""} {
        incr sinks
      } elseif {[$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
    lappend network [list $net $sinks]
  }
  return $network
}

# Nets above the leaf level: those that feed no clock pin directly
proc clock_trunks {{port clk}} {
  set trunks {}
  foreach entry [clock_network $port] {
    lassign $entry net sinks
    if {$sinks == 0} { lappend trunks $net }
  }
  return $trunks
}

# Clock pins fed from a net through buffers alone, stopping at gates
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set output [clock_output $iterm]
    if {$output eq "" || [string match *lgcp* [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks $iterm
    } elseif {[$output getNet] ne "NULL"} {
      lappend sinks {*}[clock_sinks [$output getNet]]
    }
  }
  return $sinks
}

# Mean rising clock arrival in ns at a list of clock pins
proc mean_latency {iterms} {
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach iterm $iterms {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} continue
    set total [expr {$total + [sta::time_sta_ui [$path arrival]]}]
    incr count
  }
  if {!$count} { error "no clock arrival at [llength $iterms] clock pins" }
  return [expr {$total / $count}]
}

# Split clock nets over the fanout limit into groups of at most that many loads,
# each behind a buffer of its own, so that every load keeps the same depth.
proc split_clock_fanout {limit buffer} {
  set split 0
  foreach entry [clock_network] {
    set net [lindex $entry 0]
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] <= $limit} continue
    set loads [lsort -command {apply {{a b} {
      expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}
    }}} $loads]
    for {set first 0} {$first < [llength $loads]} {incr first $limit} {
      set pins {}
      foreach iterm [lrange $loads $first [expr {$first + $limit - 1}]] {
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
      incr split
      insert_buffer -buffer_cell $buffer -load_pins $pins \
        -buffer_name clock_split_$split -net_name clock_split_net_$split
      [[lindex $loads $first] getNet] setSigType CLOCK
    }
    puts "[$net getName]: [llength $loads] loads split into groups of $limit"
  }
  return $split
}

# Take buffers out of the clock network by name: the loads of each move to its
# input net. remove_buffers left 36 of the tree builder's delay buffers, those
# in the hierarchy of a gate.
proc remove_clock_buffers {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $input
    }
    foreach bterm [$output getBTerms] {
      error "$name drives port [$bterm getName]"
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}

# Clock pins over a transition limit at the current parasitics, as {pin slew}
# pairs. The timer holds clock pins to the SDC's limit for every pin (its
# -clock_path limit reaches no check), so the clock network is walked here:
# every pin that a propagated clock reaches.
proc clock_slew_over {limit} {
  set over {}
  foreach pin [get_pins -hierarchical *] {
    if {![llength [get_property $pin clocks]]} continue
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $limit} { lappend over [list [get_full_name $pin] $slew] }
  }
  return $over
}

# Repair the clock nets whose pins are over the limit, in rounds. A buffer
# driver smaller than the given buffer is swapped for it. Any other driver (a
# clock gate or a port) gets that buffer beside it, in front of all its loads.
# Where the driver is that buffer already, the loads over the limit are
# grouped by the squares of side "reach" that hold them, and each group gets
# the buffer halfway between the driver and its loads. Returns the number of
# clock pins still over the limit.
proc repair_clock_slew {limit buffer reach rounds} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer]
  set count 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set over [clock_slew_over $limit]
    if {![llength $over]} {
      puts [format "clock slew round %d: no clock pin over %.3f ns" $round $limit]
      return 0
    }
    set worst 0.0
    foreach entry $over { set worst [expr {max($worst, [lindex $entry 1])}] }
    puts [format "clock slew round %d: %d clock pins over %.3f ns, worst %.3f ns" $round [llength $over] $limit $worst]
    # the nets of the pins over the limit, with their loads over it
    set nets [dict create]
    foreach entry $over {
      set pin [sta::sta_to_db_pin [sta::find_pin [lindex $entry 0]]]
      if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
      set net [$pin getNet]
      dict lappend nets [$net getName] [expr {[$pin isOutputSignal] ? "" : $pin}]
    }
    dict for {name pins} $nets {
      set net [$block findNet $name]
      set driver ""
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
      }
      if {![llength $loads]} continue
      set driver_master [expr {$driver eq "" ? "" : [[[$driver getInst] getMaster] getName]}]
      set driver_name [expr {$driver eq "" ? "the port" : [[$driver getInst] getName]}]
      if {[regexp {^sg13g2_buf_[0-9]+$} $driver_master] && $driver_master ne $buffer} {
        [$driver getInst] swapMaster $master
        puts "$name: driver $driver_name $driver_master sized to $buffer"
        continue
      }
      if {$driver ne ""} {
        lassign [[$driver getInst] getLocation] dx dy
      } else {
        lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found dx dy
      }
      if {$driver_master ne $buffer} {
        set groups [list [list $loads $dx $dy]]
      } else {
        set squares [dict create]
        foreach iterm [lsort -unique [lsearch -all -inline -not -exact $pins ""]] {
          lassign [$iterm getAvgXY] found x y
          dict lappend squares [expr {int($x / ($reach * $dbu))}],[expr {int($y / ($reach * $dbu))}] $iterm
        }
        set groups {}
        dict for {square members} $squares {
          set sx 0.0
          set sy 0.0
          foreach iterm $members {
            lassign [$iterm getAvgXY] found x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
          }
          set cx [expr {$sx / [llength $members]}]
          set cy [expr {$sy / [llength $members]}]
          lappend groups [list $members [expr {($dx + $cx) / 2.0}] [expr {($dy + $cy) / 2.0}]]
        }
      }
      foreach group $groups {
        lassign $group members x y
        incr count
        set where [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        if {[llength $members] == [llength $loads]} {
          insert_buffer -buffer_cell $buffer -net $name -location $where \
            -buffer_name clock_slew_$count -net_name clock_slew_net_$count
        } else {
          set load_pins [lmap iterm $members {
            sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
          }]
          insert_buffer -buffer_cell $buffer -load_pins $load_pins -location $where \
            -buffer_name clock_slew_$count -net_name clock_slew_net_$count
        }
        # insert_buffer may add a number to the names given, so find the new net from a load.
        set new_net [[lindex $members 0] getNet]
        $new_net setSigType CLOCK
        [$block findNet $name] setSigType CLOCK
        puts "$name: $buffer on [$new_net getName] after $driver_name ($driver_master),\
          [llength $members] of [llength $loads] loads, at [format {%.1f %.1f} {*}$where] um"
      }
    }
    detailed_placement
    estimate_parasitics -placement
  }
  set over [clock_slew_over $limit]
  puts "clock slew: [llength $over] clock pins over $limit ns after $rounds rounds"
  return [llength $over]
}
