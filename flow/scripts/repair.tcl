# Slew, capacitance and fanout repair

source flow/scripts/common.tcl
load_stage $::env(INPUT)

# Free the test controls while repairing, since nets under case analysis are skipped.
foreach port [get_ports -quiet {test_mode scan_en}] {
  catch {unset_case_analysis $port}
}

estimate_parasitics -placement
report_area "before repair"
repair_design -slew_margin 10 -cap_margin 10
report_area "after repair"

save_stage $::env(OUTPUT)
