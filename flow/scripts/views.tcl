# Partition views: abstract LEF and one Liberty timing view per session

source flow/scripts/common.tcl
source flow/scripts/view_derate.tcl

# One corner per session: with several loaded, every view would take the slow clock-to-output.
read_libraries $::SIGNOFF_CORNER
read_db $::env(INPUT)
set writing_views 1
read_constraints
source $platform/setRC.tcl
estimate_parasitics -placement

set views [file dirname $::env(OUTPUT)]
write_timing_model -library_name ${level}_$::SIGNOFF_CORNER -cell_name $level $::env(OUTPUT)
if {$::SIGNOFF_ROLE eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}

# The grade's derates in the check arcs (flow/scripts/view_derate.tcl)
view_derate::apply $::env(OUTPUT) [view_derate::shifts]
