# Top floorplan: four partitions above a south strip

source flow/scripts/common.tcl

read_libraries
read_verilog $build/synth.v
link_design tqm_top
read_constraints
require_constrained
report_area "synthesized"

# Clone tie cells per load before buffers go.
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]

# Drop the mapper's buffers: repair_design sizes the nets again after placement.
remove_buffers
report_area "without buffers"

# Sum the strip's cells as scan flops and its memories.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set memory_area 0.0
set memory_width 0.0
set memory_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
  }
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  if {[$master getName] eq $partition_master} {
    set partition_width $width
    set partition_height $height
  } elseif {[$master isBlock]} {
    set memory_area [expr {$memory_area + $width * $height}]
    set memory_width [expr {$memory_width + $width + 2 * $macro_halo}]
    set memory_height [expr {max($memory_height, $height)}]
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}

# Size the die around the 2 x 2 array, and the strip from its own area.
set site_width 0.48
set row_height 3.78
lassign $die_margin margin_x margin_y
set array_width [expr {2 * $partition_width + $partition_channel}]
set die_width [expr {ceil(($array_width + 2 * $partition_gap) / $site_width) * $site_width}]
set core_width [expr {$die_width - 2 * $margin_x}]
if {$memory_width > $core_width} {
  error "the memories need [format %.1f $memory_width] um of the strip, which has [format %.1f $core_width]"
}
# The strip is sized as the floorplan check sizes it on the placed top: its
# cells and memories at the strip's utilization over the core's width, with
# the cells here grown by the reserve for the buffers that repair puts back
# at placement. The lower partitions stand on the highest row within
# partition_gap of it, the upper ones on the highest row within
# partition_channel of those, and the die's north edge as far above them.
set strip_area [expr {($cell_area * (1 + $growth) + $memory_area) / $strip_utilization}]
set strip_height [expr {max($strip_area / $core_width, $memory_height + 2 * $macro_halo)}]
set south_row [expr {floor(($strip_height + $partition_gap) / $row_height + 1e-9) * $row_height}]
set row_channel [expr {floor($partition_channel / $row_height + 1e-9) * $row_height}]
if {abs($partition_height / $row_height - round($partition_height / $row_height)) > 1e-6} {
  error "the partition's height [format %.3f $partition_height] um is not a whole number of rows"
}
set die_height [expr {$margin_y + $south_row + 2 * $partition_height + 2 * $row_channel}]
puts [format "partition %.2f x %.2f um, strip %.2f um high for %.0f um2 of cells as scan flops and %.0f um2 of memories" \
  $partition_width $partition_height $strip_height $cell_area $memory_area]
puts [format "lower partitions %.2f um above the strip, upper ones %.2f um above them and %.2f um below the die's edge" \
  [expr {$south_row - $strip_height}] $row_channel $row_channel]
puts [format "die %.2f x %.2f um" $die_width $die_height]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

# Put Metal1 to Metal5 tracks on the cells' own pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set_routing_layers -signal [join $routing_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

save_stage $::env(OUTPUT)
