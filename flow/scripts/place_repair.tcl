# Slew, capacitance, fanout and setup repair after global placement

source flow/scripts/common.tcl
load_stage $::env(INPUT)

# Free the test controls while repairing, since nets under case analysis are skipped.
foreach port [get_ports -quiet {test_mode scan_en}] {
  catch {unset_case_analysis $port}
}

estimate_parasitics -placement
report_area "before repair"
repair_design -slew_margin 10 -cap_margin 10
report_area "after design repair"
report_worst_slack -max

# Repair setup on placement parasitics, since weak cells left on long wires
# otherwise set the placed slack and move it by nanoseconds between placements.
set placement_repair_share 25
repair_timing -setup -repair_tns $placement_repair_share
report_area "after setup repair"
report_worst_slack -max

# Take out chains of rebuffer cells and repair again, since one chain of 58
# set the placed slack of run lane-c4-route-e (-0.92 ns) and the second repair
# strung 43 more on another path in run lane-c4-place-f3. A chain still there
# after three rounds goes too, and repair_design rebuilds the fan-out it
# served. The list must not be empty: remove_buffers without names strips
# every buffer.
for {set round 1} {$round <= 3} {incr round} {
  set chained [rebuffer_chains]
  puts "round $round: [llength $chained] rebuffer cells drive only another rebuffer cell"
  if {![llength $chained]} break
  remove_buffers {*}$chained
  report_worst_slack -max
  repair_timing -setup -repair_tns $placement_repair_share
  report_area "after setup repair round $round"
  report_worst_slack -max
}
set chained [rebuffer_chains]
puts "[llength $chained] rebuffer cells in chains after the rounds"
if {[llength $chained]} {
  remove_buffers {*}$chained
  repair_design -slew_margin 10 -cap_margin 10
  report_area "after the last chains"
  report_worst_slack -max
}

save_stage $::env(OUTPUT)
