# Top global route and antenna repair

source flow/scripts/common.tcl
source flow/tqm_top/back_end.tcl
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
foreach {layer adjustment} $layer_adjustments {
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

# Buffer the memory outputs that reach a distant load, just north of the pin,
# because the router's detours put more wire on them than the estimate shows
# and the memories' own load limit is low.
# insert_buffer legalizes against the detailed placer's grid, and stopped on
# a floating-point exception in a session that had not built it yet.
detailed_placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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

# Repair slew, setup and hold on the routed estimates, since the detours round
# the partitions are longer than placement assumed, then route the changed
# nets again. Slew and hold are repaired with the test controls free: the
# port buffers of the steering stage left scan_en on one sg13g2_buf_2 with a
# slew of 4.3 ns, and hold must cover the shift paths.
foreach port [get_ports -quiet {test_mode scan_en}] {
  catch {unset_case_analysis $port}
}
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_repair.rpt
read_constraints
estimate_parasitics -global_routing
repair_timing -setup -skip_last_gasp
foreach port [get_ports -quiet {test_mode scan_en}] {
  catch {unset_case_analysis $port}
}
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_repair.rpt
report_area "after repair at global route"

# Count the nets whose guides run inside a partition, beyond the reach of its pins.
set block [ord::get_db_block]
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
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin 10 -allow_congestion
check_placement -verbose
check_antennas

save_stage $::env(OUTPUT)
