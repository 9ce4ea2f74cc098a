# Global placement

source flow/scripts/common.tcl
load_stage $::env(INPUT)
require_constrained

global_placement -density $place_density -timing_driven -pad_left 1 -pad_right 1

save_stage $::env(OUTPUT)
