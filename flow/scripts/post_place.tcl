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
