# Placed timing at the slow corner

source flow/scripts/common.tcl
load_stage $::env(INPUT)

estimate_parasitics -placement
set report $::env(OUTPUT)
puts "corner $::SIGNOFF_CORNER, mode $::SIGNOFF_MODE"
report_tns
report_wns
report_tns > $report
report_wns >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
report_design_area
