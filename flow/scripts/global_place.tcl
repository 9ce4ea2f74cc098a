# Global placement

source flow/scripts/common.tcl
load_stage $::env(INPUT)
require_constrained

# Keep none of the placer's own buffering: it repairs while cells still overlap,
# and the repair stage buffers the spread placement instead.
global_placement -density $place_density -timing_driven -keep_resize_below_overflow 0 \
  -pad_left 1 -pad_right 1

save_stage $::env(OUTPUT)
