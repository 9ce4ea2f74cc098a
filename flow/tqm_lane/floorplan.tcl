# Lane floorplan from the synthesized area

source flow/scripts/common.tcl

read_libraries
read_verilog $build/synth.v
link_design tqm_lane
read_constraints
require_constrained
report_area "synthesized"

# Clone tie cells per load before buffers go.
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]

# Drop the mapper's buffers: repair_design sizes the nets again after placement.
remove_buffers
report_area "without buffers"

# Size the core from the cells as scan flops, the growth reserve and the memories.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area * (1 + $growth) + $macro_area) / $utilization}]
set site_width 0.48
set row_height 3.78
set width [expr {ceil(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set height [expr {ceil($core_area / $width / $row_height) * $row_height}]
puts [format "core %.2f x %.2f um for %.0f um2 of cells as scan flops and %.0f um2 of memories" \
  $width $height $cell_area $macro_area]

lassign $die_margin margin_x margin_y
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$width + $margin_x}] [expr {$height + $margin_y}]]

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
