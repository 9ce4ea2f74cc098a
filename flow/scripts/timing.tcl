# Placed timing at the slow corner

source flow/scripts/common.tcl
load_stage $::env(INPUT)

estimate_parasitics -placement
set report [open $::env(OUTPUT) w]
puts $report "corner $::SIGNOFF_CORNER, mode $::SIGNOFF_MODE, derates and uncertainty from the SDC, placement parasitics"
puts $report "wns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns, tns [format %.2f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ns"

# Sum the failing endpoints by the module that holds them.
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
set modules {}
foreach path $paths {
  set endpoint [get_full_name [$path pin]]
  set module [lindex [split $endpoint /] 0]
  if {![string match u_* $module]} { set module (ports) }
  set slack [sta::time_sta_ui [$path slack]]
  set start [get_full_name [[[$path path] start_path] pin]]
  set stages [expr {[llength [[$path path] pins]] / 2}]
  if {![dict exists $modules $module]} {
    dict set modules $module [list 0 0.0 $slack $start $endpoint $stages]
  }
  lassign [dict get $modules $module] count total worst first last depth
  incr count
  set total [expr {$total + $slack}]
  if {$slack < $worst} { lassign [list $slack $start $endpoint $stages] worst first last depth }
  dict set modules $module [list $count $total $worst $first $last $depth]
}
puts $report "\nfailing endpoints by module"
puts $report [format "%-12s %8s %10s %8s %6s  %s" module endpoints tns_ns wns_ns stages "worst path"]
foreach {module figures} [lsort -stride 2 -index {1 2} -real $modules] {
  lassign $figures count total worst first last depth
  puts $report [format "%-12s %8d %10.2f %8.3f %6d  %s -> %s" $module $count $total $worst $depth $first $last]
}
close $report

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $::env(OUTPUT)
report_checks -path_delay max -sort_by_slack -group_path_count 1 -fields {slew cap fanout} -digits 3 >> $::env(OUTPUT)
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(OUTPUT)
report_design_area >> $::env(OUTPUT)
report_wns
report_tns
report_design_area
