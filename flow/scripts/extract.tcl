# Parasitics of the routed database at one corner

source flow/scripts/common.tcl
source flow/scripts/parasitics.tcl
source flow/$level/back_end.tcl
source flow/scripts/post_place.tcl
load_built_stage $::env(INPUT)

# Extract at the corner's RC as sign-off does (see extract_corner). The
# database is not saved, since extraction drops the router's patches.
extract_corner $::env(OUTPUT)
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
