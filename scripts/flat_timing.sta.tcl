# Top timing, flat or against the partition's views, for one mode and corner

set kind $::env(FLAT_KIND)
set mode $::env(FLAT_MODE)
set work $::env(FLAT_WORK)
set propagated $::env(FLAT_PROPAGATED)
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_CORNER $::env(FLAT_CORNER)
set ::SIGNOFF_ROLE $::env(FLAT_ROLE)
suppress_msg 1010
puts "session: $kind, mode $mode, corner $::SIGNOFF_CORNER, clocks [expr {$propagated ? "propagated" : "ideal"}]"

# libraries and netlists
foreach file [split $::env(FLAT_LIBERTY)] {
  read_liberty $file
}
if {$kind eq "flat"} {
  read_verilog $work/tqm_lane.v
}
read_verilog $work/tqm_top.v
link_design tqm_top
set partitions [lsort [lmap cell [get_cells u_lane*] {get_full_name $cell}]]
if {[llength $partitions] != 4} {
  error "expected four partitions, found [llength $partitions]"
}
puts "linked tqm_top with [llength [get_cells -hierarchical *]] instances"

# parasitics: the stitched flat file, or the top's alone against the views
# (scaled to the corner's RC by flat_timing.py)
if {$kind eq "flat"} {
  set parasitics $work/flat_$::SIGNOFF_ROLE.spef
} else {
  set parasitics $work/tqm_top_$::SIGNOFF_ROLE.spef
}
if {![file exists $parasitics]} {
  error "no parasitics $parasitics"
}
read_spef $parasitics

# constraints, with port delays counted from the tree once it is built
if {$propagated} {
  set ::clock_tree_built 1
}
# Port delays count from the mean arrival at the top's own registers, as
# when the top is timed alone, so hide the partitions' registers and the
# macros' clock pins from the SDC's measurement while it is read.
rename ::sta::all_registers ::sta::all_registers_of_every_level
proc ::sta::all_registers {args} {
  set found [::sta::all_registers_of_every_level {*}$args]
  if {"-clock_pins" ni $args} { return $found }
  set kept {}
  foreach pin $found {
    if {[string match u_lane* [get_full_name $pin]]} continue
    if {[regexp {^(RM_|tqm_lane)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend kept $pin
  }
  return $kept
}
read_sdc constraints/tqm_top.$mode.sdc
rename ::sta::all_registers {}
rename ::sta::all_registers_of_every_level ::sta::all_registers
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# Read the parasitics again, because the SDC's loads came after them.
read_spef $parasitics
if {$::env(FLAT_HOOK) ne ""} {
  puts "sourcing $::env(FLAT_HOOK)"
  source $::env(FLAT_HOOK)
}
if {[array exists ::clock_arrival::chosen]} {
  foreach key [array names ::clock_arrival::chosen] {
    puts "port delays count from $key"
  }
}

# Every driven net must carry parasitics.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> listed names partial]} {
  error "no count of unannotated drivers in the annotation report"
}

# Drivers whose net has no load, such as the tree's dummy loads, need none.
set unannotated 0
foreach name [split [string trim $names] \n] {
  set name [string trim $name]
  if {[llength [get_pins -quiet $name]]} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    error "unannotated driver $name is neither a pin nor a port"
  }
  if {![llength $net] || $net eq "NULL"} continue
  set loads [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
  if {$loads < 1} continue
  puts "unannotated driver with $loads loads: $name"
  incr unannotated
}
puts "unannotated drivers: $listed, of them with loads: $unannotated, partially annotated: $partial"
incr unannotated $partial

proc level_of {name} {
  if {[regexp {^(u_lane\d)/} $name -> partition]} { return $partition }
  return top
}

proc ns {time} {
  return [format %.3f [sta::time_sta_ui $time]]
}

# Worst slack of the paths matched by the arguments, and its start and end
proc worst {side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} { return {none - -} }
  set path [lindex $paths 0]
  set start [get_full_name [[[$path path] start_path] pin]]
  set end [get_full_name [$path pin]]
  return [list [ns [$path slack]] $start $end]
}

# boundary pins: data ports of the partitions, into and out of them
set inputs {}
set outputs {}
foreach pin [get_pins -of_objects [get_cells u_lane*]] {
  if {[string match */clk [get_full_name $pin]]} continue
  switch [get_property $pin direction] {
    input { lappend inputs $pin }
    output { lappend outputs $pin }
  }
}
puts "boundary pins: [llength $inputs] inputs, [llength $outputs] outputs"
if {![llength $inputs] || ![llength $outputs]} {
  error "no partition pins found"
}

# The views end a path at a partition input, while the flat netlist passes through it.
if {$kind eq "flat"} {
  set into [list -through $inputs]
} else {
  set into [list -to $inputs]
}
set out_of [list -through $outputs]

set figures [dict create kind $kind mode $mode corner $::SIGNOFF_CORNER unannotated $unannotated]
dict set figures setup_wns [ns [sta::worst_slack_cmd max]]
dict set figures setup_tns [ns [sta::total_negative_slack_cmd max]]
dict set figures hold_wns [ns [sta::worst_slack_cmd min]]
dict set figures hold_tns [ns [sta::total_negative_slack_cmd min]]
foreach side {max min} label {setup hold} {
  lassign [worst $side] slack start end
  puts "worst $label path: $slack ns, [level_of $start] $start -> [level_of $end] $end"
  lassign [worst $side {*}$into] slack start end
  dict set figures ${label}_into $slack
  puts "worst $label path into a partition: $slack ns, $start -> $end"
  lassign [worst $side {*}$out_of] slack start end
  dict set figures ${label}_out $slack
  puts "worst $label path out of a partition: $slack ns, $start -> $end"
}

# the ten worst boundary paths of each kind
foreach side {max min} label {setup hold} {
  foreach direction {into out_of} {
    set paths [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack {*}[set $direction]]
    puts "$label, $direction partitions:"
    foreach path $paths {
      set start [get_full_name [[[$path path] start_path] pin]]
      set end [get_full_name [$path pin]]
      puts [format "  %8s  %-7s %s -> %-7s %s" [ns [$path slack]] [level_of $start] $start [level_of $end] $end]
    }
  }
}

# Clock arrival at the registers of each level, late and derated as timed
if {$propagated} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [sta::all_registers -clock_pins] {
    set name [get_full_name $pin]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} continue
    dict lappend arrivals [level_of $name] [sta::time_sta_ui [$path arrival]]
  }
  foreach level [lsort [dict keys $arrivals]] {
    set times [dict get $arrivals $level]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "clock arrival %-7s %6d pins  min %.3f  mean %.3f  max %.3f ns" $level [llength $times] $low $mean $high]
    dict set figures arrival_$level [format %.3f $mean]
  }
}

puts "FIGURES $figures"
