# Detailed placement

source flow/scripts/common.tcl
load_stage $::env(INPUT)

detailed_placement
optimize_mirroring
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage $::env(OUTPUT)
