# Global route and antenna repair

source flow/scripts/common.tcl
source flow/$level/back_end.tcl
source flow/scripts/post_place.tcl
load_built_stage $::env(INPUT)

# Signals on the partition's layers, clock trunks on theirs
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_trunk_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $build/reports/congestion.rpt -verbose

# Judge timing at global route, with its parasitics.
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# Buffer each memory output that reaches a distant load, just outside the
# memory on its pin side. The routed detours put more wire on these nets than
# the placement estimate, and the memories' own load limit is 64 fF
# (B_DOUT[25] drove 77.9 fF at sign-off of run lane-c4-route-e).
set memory_output_reach 100.0
set memory_output_buffer sg13g2_buf_4
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set memory_buffers 0
global_route -start_incremental

# Build the detailed placer's grid first, since insert_buffer legalizes
# against it and stops on a floating-point exception without it.
detailed_placement
foreach memory [macro_instances] {
  set box [$memory getBBox]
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
    if {$y - [$box yMin] < [$box yMax] - $y} {
      set buffer_y [expr {[$box yMin] / double($dbu) - $macro_halo - 2}]
    } else {
      set buffer_y [expr {[$box yMax] / double($dbu) + $macro_halo + 2}]
    }
    incr memory_buffers
    insert_buffer -buffer_cell $memory_output_buffer -load_pins $loads \
      -location [list [expr {$x / double($dbu)}] $buffer_y] \
      -buffer_name memory_out_$memory_buffers -net_name memory_out_net_$memory_buffers
  }
}
puts "memory outputs buffered: $memory_buffers"

# Repair slew and load on the routed estimates, with margin for the detours
# that detailed routing adds (memory address pins at 0.603 ns against 0.595
# at sign-off of run lane-c4-route-e).
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt
estimate_parasitics -global_routing
report_area "after repair at global route"
report_worst_slack -max
report_worst_slack -min

# Repair antennas with diodes, then legalize them.
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin 10
check_placement -verbose
check_antennas

save_stage $::env(OUTPUT)
