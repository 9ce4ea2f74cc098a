# Slew, capacitance and fanout repair

source flow/scripts/common.tcl
load_stage $::env(INPUT)

estimate_parasitics -placement
report_area "before repair"
repair_design -slew_margin 10 -cap_margin 10
report_area "after repair"

save_stage $::env(OUTPUT)
