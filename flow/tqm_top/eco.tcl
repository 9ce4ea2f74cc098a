# Top timing repair on the routed database

source flow/scripts/common.tcl
source flow/tqm_top/back_end.tcl
source flow/scripts/post_place.tcl
source flow/scripts/trunk_hold.tcl
source flow/scripts/held_route.tcl
source flow/tqm_top/eco_settings.tcl
read_libraries
read_db $::env(INPUT)
set block [ord::get_db_block]

# Join the supply straps that cross without a via (see strap_vias.tcl). The
# grid stage joins them too; on a top whose grid was made before it did, the
# first round adds the vias and the later rounds find none missing.
source flow/tqm_top/strap_vias.tcl
join_strap_crossings TopMetal1 $power_only_layer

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
set_max_transition $eco_max_transition [current_design]
set repairs $::env(ECO_REPAIR)

# Number the antenna diodes from 0 without gaps. repair_antennas names its
# diodes ANTENNA_N from a count, and stopped with a segmentation fault in its
# diode placement after diodes had been deleted in an earlier round.
set diodes {}
foreach inst [$block getInsts] {
  if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> index]} { lappend diodes [list $index $inst] }
}
set diodes [lsort -integer -index 0 $diodes]
if {[llength $diodes] && [lindex $diodes end 0] != [llength $diodes] - 1} {
  set count 0
  foreach entry $diodes { [lindex $entry 1] rename antenna_renumber_[incr count] }
  set count 0
  foreach entry $diodes { [lindex $entry 1] rename ANTENNA_$count; incr count }
  puts "$count antenna diodes numbered again from 0"
}

# Stop on a cell in the settings that no library holds.
foreach cell [list $clock_port_buffer $antenna_split_buffer $fanout_split_buffer $slew_buffer $skew_buffer {*}$weak_buffers] {
  if {[get_lib_cells -quiet $cell] eq ""} { error "eco_settings.tcl names $cell, which no library holds" }
}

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

# Load pins over their slew limit, by name
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} { lappend pins $name }
  }
  return $pins
}

proc iterm_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc iterm_pin {iterm} {
  return [sta::find_pin [iterm_name $iterm]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc distance {iterm x y} {
  lassign [$iterm getAvgXY] found x0 y0
  return [expr {abs($x0 - $x) + abs($y0 - $y)}]
}

# The gate output or port at the head of a clock net, through buffers,
# inverters and delay cells, with the number of inversions
proc clock_domain {net} {
  set inversions 0
  for {set depth 0} {$depth < 100} {incr depth} {
    if {[llength [$net getBTerms]]} { return [list [[lindex [$net getBTerms] 0] getName] $inversions] }
    set driver [driver_of $net]
    if {$driver eq ""} { return [list [$net getName] $inversions] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} { return [list [$inst getName] $inversions] }
    if {[string match *inv* $master]} { incr inversions }
    set net [[$inst findITerm A] getNet]
  }
  error "clock net [$net getName] leads to no gate or port"
}

# Clock nets that feed register clock pins directly, with their loads
proc clock_leaves {} {
  global block
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [driver_of $net] eq ""} continue
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && ![string match *lgcp* [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers} { lappend leaves $net }
  }
  return $leaves
}

# Register clock pins over the clock slew limit, each with the nearest leaf of
# its own domain that has room for one more load
proc clock_pin_moves {} {
  global clock_pin_slew_limit clock_leaf_sinks
  set over {}
  foreach pin [sta::all_registers -clock_pins] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $clock_pin_slew_limit} { lappend over [list $pin $slew] }
  }
  if {![llength $over]} { return {} }
  set leaves [clock_leaves]
  set moves {}
  foreach entry $over {
    lassign $entry pin slew
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    set own [$iterm getNet]
    set domain [clock_domain $own]
    lassign [$iterm getAvgXY] found x y
    set best ""
    set nearest 1e12
    foreach leaf $leaves {
      if {$leaf eq $own || [llength [$leaf getITerms]] > $clock_leaf_sinks} continue
      set reach [distance [driver_of $leaf] $x $y]
      if {$reach >= $nearest || [clock_domain $leaf] ne $domain} continue
      set nearest $reach
      set best $leaf
    }
    if {$best eq ""} {
      puts [format "clock pin %s at %.3f ns of slew has no leaf of its domain with room" [get_full_name $pin] $slew]
      continue
    }
    lappend moves [list $iterm $best $slew $nearest]
  }
  return $moves
}

# Loads and antenna diodes of each clock port whose net breaks a slew limit,
# as {port loads diodes}
proc clock_port_branches {} {
  global block antenna_diode
  set violators [slew_violators]
  set branches {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set port [$block findBTerm [get_full_name $source]]
      if {$port eq "NULL" || [$port getNet] eq "NULL"} continue
      set net [$port getNet]
      set loads {}
      set diodes {}
      set over 0
      foreach iterm [$net getITerms] {
        if {[iterm_name $iterm] in $violators} { incr over }
        if {[[[$iterm getInst] getMaster] getName] eq $antenna_diode} {
          lappend diodes $iterm
        } else {
          lappend loads $iterm
        }
      }
      if {[$port getName] in $violators} { incr over }
      if {$over && [llength $loads]} { lappend branches [list $port $loads $diodes] }
    }
  }
  return $branches
}

# The port buffer that a port net already drives alone, or ""
proc port_buffer_of {loads} {
  if {[llength $loads] != 1} { return "" }
  set inst [[lindex $loads 0] getInst]
  return [expr {[string match clock_port_buffer_* [$inst getName]] ? $inst : ""}]
}

# Nets that the routing left over the antenna rule, each with the gate pin that
# breaks it
proc antenna_violations {report} {
  check_antennas -report_file $report
  set found {}
  set net ""
  set pin ""
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} continue
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
    if {[string match *VIOLATED* $line] && ![dict exists $found $net]} { dict set found $net $pin }
  }
  close $file
  return $found
}

# Drivers over the fanout limit, each as {pin limit fanout net driver}. The
# antenna diodes of the routing rounds are loads to the timer.
proc fanout_violations {} {
  sta::redirect_string_begin
  report_check_types -max_fanout -violators
  set report [sta::redirect_string_end]
  set found {}
  foreach line [split $report \n] {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^(\S+)\s+([0-9]+)\s+([0-9]+)\s+-[0-9]+ \(VIOLATED\)} $line -> name limit fanout]} {
      error "unparsed fanout line: $line"
    }
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} { error "fanout report names $name, which is no instance pin" }
    set driver [sta::sta_to_db_pin $pin]
    lappend found [list $name $limit $fanout [$driver getNet] $driver]
  }
  return $found
}

# Clock latency of a pin in ns, midway between early and late, as the port
# budgets count it
proc iterm_latency {iterm} {
  sta::worst_slack_cmd max
  set vertex [lindex [[iterm_pin $iterm] vertices] 0]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if {$late eq "NULL" || $early eq "NULL"} { error "no clock arrival at [iterm_name $iterm]" }
  return [expr {([sta::time_sta_ui [$late arrival]] + [sta::time_sta_ui [$early arrival]]) / 2}]
}

# Registers that a data port reaches or that reach one, by instance name
proc port_register_names {} {
  global skew_static_ports
  set skipped $skew_static_ports
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend skipped [get_full_name $source] }
  }
  set inputs [lmap port [all_inputs] { if {[get_full_name $port] in $skipped} continue; set port }]
  set names [dict create]
  foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [$end pin]
    if {![$pin is_top_level_port]} { dict set names [get_full_name [$pin instance]] 1 }
  }
  foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $end startpoint]
    if {![$pin is_top_level_port]} { dict set names [get_full_name [$pin instance]] 1 }
  }
  return $names
}

# Mean register latency of a clock and the port registers' latencies, as
# {mean {{latency iterm} ...}}
proc port_latencies {clock port_names} {
  global block
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $latencies $clock]} { error "clock $clock reaches no register" }
  set total 0.0
  set count 0
  set ports {}
  dict for {pin corners} [dict get $latencies $clock] {
    set latency [expr {[lindex $corners 1] * 1e9}]
    set total [expr {$total + $latency}]
    incr count
    set name [get_full_name [$pin instance]]
    if {[dict exists $port_names $name]} {
      lappend ports [list $latency [sta::sta_to_db_pin $pin]]
    }
  }
  return [list [expr {$total / $count}] [lsort -real -index 0 $ports]]
}

proc report_port_skew {label clock port_names} {
  lassign [port_latencies $clock $port_names] mean ports
  if {![llength $ports]} {
    puts "$label: no port register on $clock"
    return [list $mean 0.0 0.0 {}]
  }
  lassign [lindex $ports 0] first early_pin
  lassign [lindex $ports end] last late_pin
  puts [format "%s: port skew of %s %.3f ns, %d port registers from %.3f (%s) to %.3f ns (%s), mean %.3f ns" \
    $label $clock [expr {max($last - $mean, $mean - $first)}] [llength $ports] $first [iterm_name $early_pin] \
    $last [iterm_name $late_pin] $mean]
  return [list $mean [expr {$last - $mean}] [expr {$mean - $first}] $ports]
}

# The clock gate whose branch holds a register clock pin, or "" on the free tree
proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *lgcp* $master]} { return $inst }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Buffers and delay cells that feed a gate in a row, each driving the next
# alone, nearest first, with the delay of each
proc clock_chain {gate} {
  global antenna_diode
  set chain {}
  set net [[$gate findITerm CLK] getNet]
  while {1} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $antenna_diode} { incr loads }
    }
    set driver [driver_of $net]
    if {$loads != 1 || $driver eq ""} break
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} break
    set input [$inst findITerm A]
    lappend chain [list $inst [expr {[iterm_latency $driver] - [iterm_latency $input]}]]
    set net [$input getNet]
  }
  return $chain
}

# Take a buffer out of a clock chain: its loads move to its input net.
proc remove_chain_cell {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[driver_of_inst $inst] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  return $input
}

proc driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "[$inst getName] has no output"
}

# Delay a clock gate's branch by one buffer ahead of its clock pin.
proc delay_gate {gate} {
  global skew_buffer skew_count
  incr skew_count
  set clock_pin [$gate findITerm CLK]
  set old [$clock_pin getNet]
  lassign [$clock_pin getAvgXY] found x y
  insert_buffer -buffer_cell $skew_buffer -load_pins [iterm_pin $clock_pin] \
    -location [list [microns $x] [microns $y]] -buffer_name clock_skew_$skew_count -net_name clock_skew_net_$skew_count
  set new [$clock_pin getNet]
  $new setSigType CLOCK
  return [list $old $new]
}

# Worst setup slack from a group of registers to any endpoint outside it
proc outward_setup_slack {instances names} {
  set worst ""
  set last ""
  foreach end [find_timing_paths -from $instances -path_delay max -group_path_count 2000 -endpoint_path_count 1] {
    set last [sta::time_sta_ui [$end slack]]
    set pin [$end pin]
    if {![$pin is_top_level_port] && [dict exists $names [get_full_name [$pin instance]]]} continue
    if {$worst eq "" || $last < $worst} { set worst $last }
  }
  if {$worst eq ""} { return [expr {$last eq "" ? 1e9 : $last}] }
  return $worst
}

set antenna_nets [antenna_violations $build/reports/[file rootname [file tail $::env(OUTPUT)]]_input_antenna.rpt]
set fanout_nets [expr {"design" in $repairs ? [fanout_violations] : {}}]
set pin_moves [clock_pin_moves]
set port_branches [clock_port_branches]
puts "rules: [dict size $antenna_nets] antenna nets to split, [llength $fanout_nets] drivers over the fanout limit, [llength $pin_moves] clock pins to move, [llength $port_branches] clock ports to buffer"

set port_names {}
set skew_over 0
if {"skew" in $repairs} {
  set port_names [port_register_names]
  foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    lassign [report_port_skew "before repair" $clock $port_names] mean late early ports
    if {max($late, $early) > $port_skew_target} { incr skew_over }
  }
}

lassign [report_round "before repair"] setup_slack hold_slack
if {($setup_slack >= 0 || "setup" ni $repairs) && ($hold_slack >= 0 || "hold" ni $repairs)
    && ([slew_violations] == 0 || "design" ni $repairs) && !$skew_over
    && ![dict size $antenna_nets] && ![llength $fanout_nets] && ![llength $pin_moves] && ![llength $port_branches]} {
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

# Move each clock pin over the slew limit onto its nearest leaf.
set changed_clock_nets {}
foreach move $pin_moves {
  lassign $move iterm leaf slew reach
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $leaf
  lappend changed_clock_nets $old $leaf
  puts [format "%s at %.3f ns of clock slew moved from %s to %s, whose driver stands %.0f um away" \
    [iterm_name $iterm] $slew [$old getName] [$leaf getName] [microns $reach]]
}

# Buffer every load of a clock port whose net breaks the slew limit, beside
# the port, so that the port drives one input on a short wire. The antenna
# diodes of the routing rounds move to the buffer's output with the wire they
# guard: left on the port net, one of them 880 um from the port kept its wire
# long, and each later round buffered the port again (three sg13g2_buf_16 in
# a row in run top-c4-route-i). A port that drives its buffer alone is not
# buffered again; only its diodes move.
set port_count 0
foreach branch $port_branches {
  lassign $branch port loads diodes
  set buffer [port_buffer_of $loads]
  if {$buffer eq ""} {
    incr port_count
    set port_box [$port getBBox]
    insert_buffer -buffer_cell $clock_port_buffer -load_pins [lmap iterm $loads { iterm_pin $iterm }] \
      -location [list [microns [$port_box xMin]] [expr {[microns [$port_box yMin]] + $clock_port_offset}]] \
      -buffer_name clock_port_buffer_$port_count -net_name clock_port_net_$port_count
    set net [[lindex $loads 0] getNet]
    puts "clock port [$port getName] buffered by $clock_port_buffer ahead of [join [lmap iterm $loads { iterm_name $iterm }] {, }]"
  } else {
    set net [[driver_of_inst $buffer] getNet]
    if {![llength $diodes]} {
      puts "clock port [$port getName] drives [$buffer getName] alone and holds no diode: not buffered again"
      continue
    }
  }
  $net setSigType CLOCK
  foreach diode $diodes {
    $diode disconnect
    $diode connect $net
  }
  if {[llength $diodes]} {
    puts "[llength $diodes] antenna diodes moved from the port net of [$port getName] to [$net getName]: [join [lmap iterm $diodes { iterm_name $iterm }] {, }]"
  }
  lappend changed_clock_nets [$port getNet] $net
}
if {[llength $changed_clock_nets]} {
  time_extracted "after the clock changes"
}

# Split each net over the antenna rule halfway between its driver and the
# gate that breaks it. The diodes that the routing rounds left on it stay on
# the driver's side: with three of them deleted, the next repair_antennas
# stopped with a segmentation fault in its diode placement.
set split_count 0
dict for {name pin} $antenna_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "antenna report names net $name, which the database lacks" }
  set driver [driver_of $net]
  set load ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [iterm_name $iterm] eq $pin} { set load $iterm }
  }
  if {$driver eq "" || $load eq ""} { error "antenna net $name has no driver or no load $pin" }
  lassign [$driver getAvgXY] found x0 y0
  lassign [$load getAvgXY] found x1 y1
  incr split_count
  insert_buffer -buffer_cell $antenna_split_buffer -load_pins [iterm_pin $load] \
    -location [list [microns [expr {($x0 + $x1) / 2}]] [microns [expr {($y0 + $y1) / 2}]]] \
    -buffer_name antenna_split_$split_count
  puts "$name split ahead of $pin"
}

# Split each net whose driver is over the fanout limit. The routing rounds'
# antenna diodes count as loads, and on a long net to small gates they can
# outnumber the gates they guard. The loads beyond half the distance to the
# farthest move behind a buffer halfway to them, and the net's diodes go,
# since each half of the wire is shorter than the wire they guarded. A half
# that still breaks the antenna rule is split by the next round (above).
set fanout_count 0
foreach entry $fanout_nets {
  lassign $entry name limit fanout net driver
  lassign [$driver getAvgXY] found x0 y0
  set loads {}
  set diodes {}
  set reach 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || ![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] getName] eq $antenna_diode} {
      lappend diodes [$iterm getInst]
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    set reach [expr {max($reach, $distance)}]
    lappend loads [list $distance $x $y $iterm]
  }
  set far {}
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign $load distance x y iterm
    if {$distance <= $reach / 2} continue
    lappend far $iterm
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set kept [expr {[llength $loads] - [llength $far] + 1 + [llength [$net getBTerms]]}]
  if {![llength $far] || $kept > $limit || [llength $far] > $limit} {
    puts "$name: $fanout loads, [llength $diodes] of them diodes, cannot be split in two within $limit"
    continue
  }
  foreach diode $diodes { odb::dbInst_destroy $diode }
  set x1 [expr {$sum_x / [llength $far]}]
  set y1 [expr {$sum_y / [llength $far]}]
  incr fanout_count
  insert_buffer -buffer_cell $fanout_split_buffer -load_pins [lmap iterm $far { iterm_pin $iterm }] \
    -location [list [microns [expr {($x0 + $x1) / 2}]] [microns [expr {($y0 + $y1) / 2}]]] \
    -buffer_name fanout_split_$fanout_count
  puts [format "%s: %d loads, %d of them diodes: diodes removed, %d loads up to %.0f um away behind %s" \
    $name $fanout [llength $diodes] [llength $far] [microns $reach] $fanout_split_buffer]
}


# Bring the port registers of each clock within the target of the mean: a
# late gated branch loses buffers from the chain ahead of its gate, an early
# one gets buffers there, and late registers on the free tree raise the mean
# by a delay ahead of the largest gated branch that has setup slack for it.
# Each step is timed again before the next.
set skew_count 0
if {$skew_over} {
  foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    lassign [report_port_skew "before the skew repair" $clock $port_names] mean late early ports
    if {max($late, $early) <= $port_skew_target} continue

    # Gated branches with a port register beyond the target
    set by_gate [dict create]
    foreach entry $ports {
      lassign $entry latency iterm
      set gate [clock_gate_of $iterm]
      if {$gate ne ""} { dict lappend by_gate [$gate getName] $latency }
    }
    dict for {name latencies} $by_gate {
      set gate [$block findInst $name]
      set first [tcl::mathfunc::min {*}$latencies]
      set last [tcl::mathfunc::max {*}$latencies]
      if {$last - $mean > $port_skew_target} {
        set need [expr {$last - $mean - $port_skew_target}]
        set room [expr {$first - ($mean - $port_skew_target)}]
        set pulled 0.0
        foreach link [clock_chain $gate] {
          lassign $link cell delay
          if {$pulled >= $need || $pulled + $delay > $room} break
          set cell_name [$cell getName]
          lappend changed_clock_nets [remove_chain_cell $cell]
          set pulled [expr {$pulled + $delay}]
          puts [format "%s taken out of the chain ahead of %s, %.3f ns earlier" $cell_name $name $delay]
        }
        if {$pulled < $need} {
          puts [format "%s: %.3f of %.3f ns pulled in" $name $pulled $need]
        }
      } elseif {$mean - $first > $port_skew_target} {
        set need [expr {$mean - $first - $port_skew_target}]
        set room [expr {$mean + $port_skew_target - $last}]
        set pushed 0.0
        for {set count 0} {$count < $skew_buffer_limit && $pushed < $need} {incr count} {
          set start [iterm_latency [$gate findITerm CLK]]
          lappend changed_clock_nets {*}[delay_gate $gate]
          set delay [expr {[iterm_latency [$gate findITerm CLK]] - $start}]
          set pushed [expr {$pushed + $delay}]
          puts [format "%s delayed by %.3f ns" $name $delay]
          if {$pushed + $delay > $room} break
        }
      }
    }
    lassign [report_port_skew "after the gated branches" $clock $port_names] mean late early ports
    if {$late <= $port_skew_target} continue

    # Raise the mean by a delay on the largest gated branch that can take it:
    # its own port registers and the earliest one stay within the target, and
    # its paths to other registers keep the setup margin.
    set raise [expr {$late - $port_skew_target}]
    set branches [dict create]
    set total 0
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
      incr total
      set gate [clock_gate_of [sta::sta_to_db_pin $pin]]
      if {$gate ne ""} { dict lappend branches [$gate getName] [$pin instance] }
    }
    set best ""
    set sizes [lmap name [dict keys $branches] { list [llength [dict get $branches $name]] $name }]
    foreach name [lmap entry [lsort -integer -decreasing -index 0 $sizes] { lindex $entry 1 }] {
      set instances [dict get $branches $name]
      set shift [expr {$raise * $total / [llength $instances]}]
      if {$shift > $skew_shift_limit} {
        puts [format "%s would need %.3f ns to raise the mean by %.3f ns" $name $shift $raise]
        continue
      }
      if {$early + $raise > $port_skew_target} break
      set own_ports [expr {[dict exists $by_gate $name] ? [dict get $by_gate $name] : {}}]
      if {[llength $own_ports] && [tcl::mathfunc::max {*}$own_ports] + $shift - $mean - $raise > $port_skew_target} continue
      set names [dict create]
      foreach inst $instances { dict set names [get_full_name $inst] 1 }
      set slack [outward_setup_slack $instances $names]
      if {$slack < $shift + $eco_setup_margin} {
        puts [format "%s keeps %.3f ns of setup slack to other registers, short of %.3f ns" $name $slack $shift]
        continue
      }
      set best $name
      break
    }
    if {$best eq ""} {
      puts [format "no gated branch can raise the mean of %s by %.3f ns" $clock $raise]
      continue
    }
    set gate [$block findInst $best]
    set pushed 0.0
    for {set count 0} {$count < $skew_buffer_limit && $pushed < $shift} {incr count} {
      set start [iterm_latency [$gate findITerm CLK]]
      lappend changed_clock_nets {*}[delay_gate $gate]
      set delay [expr {[iterm_latency [$gate findITerm CLK]] - $start}]
      set pushed [expr {$pushed + $delay}]
      puts [format "%s (%d registers) delayed by %.3f ns to raise the mean" $best [llength [dict get $branches $best]] $delay]
    }
    report_port_skew "after the skew repair" $clock $port_names
  }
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

# A net still over a limit whose loads lie farther from its driver than the
# steering's spacing gets stops along its way to them, an L-shape through the
# open cells, as the port nets get at global route: the scan output enable
# ran 4.3 mm from the strip up channel E on one buffer, and read 1.158 ns of
# slew at scan_out_gate_6 at sign-off of run top-c4-route-k, which a buffer at
# the driver, round after round, did not mend. Each far load moves to the
# stop nearest to it; the near ones stay.
set stopped_nets {}
if {"design" in $repairs} {
  # The steering's own driver_of stops on a net without a driver: keep this
  # script's.
  rename driver_of eco_driver_of
  source flow/tqm_top/steer_procs.tcl
  rename driver_of steer_driver_of
  rename eco_driver_of driver_of
  steering_grid
  set steer_buffer $steering_buffer
  set stop_prefix eco_stop_[file rootname [file tail $::env(OUTPUT)]]
  set stopped 0
  foreach entry [limit_violations] {
    lassign $entry name net driver
    set from [pin_point $driver]
    set far {}
    foreach load [$net getITerms] {
      if {$load eq $driver || ![$load isInputSignal]} continue
      set to [pin_point $load]
      if {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1]) > $steering_spacing} { lappend far $load }
    }
    if {![llength $far]} continue
    # one way, to the farthest load, which the others share
    set farthest ""
    set reach 0.0
    foreach load $far {
      lassign [pin_point $load] x y
      set distance [expr {abs($x - [lindex $from 0]) + abs($y - [lindex $from 1])}]
      if {$distance > $reach} { set reach $distance; set farthest $load }
    }
    set current $net
    set count 0
    set taps [list [list $net {*}$from]]
    foreach stop [leg_stops $from [pin_point $farthest] 1 $steering_spacing] {
      set current [stop_buffer $current $net $stop_prefix {*}$stop]
      lappend taps [list $current {*}[lrange $stop 0 1]]
      incr count
    }
    lappend stopped_nets $net
    # Each far load takes the stop nearest to it, or stays on the driver.
    foreach load $far {
      lassign [pin_point $load] x y
      set best ""
      foreach tap $taps {
        lassign $tap tap_net tap_x tap_y
        set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
        if {$best eq "" || $distance < $nearest} { set best $tap_net; set nearest $distance }
      }
      if {$best eq $net} continue
      $load disconnect
      $load connect $best
    }
    incr stopped $count
    puts [format "%s: %d loads up to %.0f um away get %d stops" [$net getName] [llength $far] $reach $count]
  }
  puts "$stopped stops on nets whose loads lie far"
}

# Buffer each net still over a limit right after its driver, which sizing
# may not or cannot change (a register, a gate without a stronger size). The
# buffer stands at the driver, so that the net keeps its route.
if {"design" in $repairs} {
  set buffered 0
  foreach entry [limit_violations] {
    lassign $entry name net driver
    # The extracted wire of a net that just got its stops is the old one.
    if {$net in $stopped_nets} continue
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
# Every clock trunk takes the trunk rule, the nets that this round made
# among them: the port buffer's and the skew buffers' nets ahead of a gate.
# Run top-c4-route-j left the port net clk without it.
source scripts/trunk_nets.tcl
set trunk_rule [$block findNonDefaultRule clock_trunk]
set ruled 0
foreach net [trunk_nets] {
  if {[$net getNonDefaultRule] ne "NULL"} continue
  $net setNonDefaultRule $trunk_rule
  dict set touched [$net getName] $net
  incr ruled
}
puts "clock trunks given the rule clock_trunk: $ruled"
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "[dict size $touched] nets to route again"
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/eco_congestion.rpt

filler_placement $filler_cells
global_connect

# With the trunks laid first (make TRUNKS_FIRST=1), hold the routed trunk nets
# as special wiring through the routes below, and
# give them their wires back after. A router started on a saved database
# reads their routed paths at the layer's own width, and left 42 trunks open
# that way in run top-c4-route-e; routed again from their guides, they left
# the trunk layers where the router joined nearby pins below them. Clock nets
# that this round changed have no wires here and are routed with the rest.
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

set_thread_count $route_threads
detailed_route_held -output_drc $build/reports/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
for {set round 1} {$round <= $antenna_rounds_routed && [check_antennas]} {incr round} {
  puts "antenna round $round after the repair"
  remove_fillers
  repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin_routed
  filler_placement $filler_cells
  global_connect
  check_placement_held
  detailed_route_held -output_drc $build/reports/eco_antenna_drc_$round.rpt -droute_end_iter $route_iterations -verbose 1
}
set_thread_count 4
free_trunks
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
