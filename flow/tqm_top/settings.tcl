# Monitor top, physical settings

# threads
# The top runs beside the partition's flow on a shared machine, so it keeps to three threads.
set_thread_count 3

# macros
set macro_views(kit) {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
# LANE_VIEW_DIR=views places the top on the placed partition's views, as CI does.
set lane_view_dir [expr {[info exists ::env(LANE_VIEW_DIR)] ? $::env(LANE_VIEW_DIR) : "views_final"}]
set macro_views(own) [list tqm_lane [file dirname $build]/tqm_lane/$lane_view_dir]
set macro_pattern *
set partition_master tqm_lane
set memory_pattern RM_IHPSG13_1P_*

# floorplan
# The widest channel and gaps that stay within 50 um once the partitions snap
# to sites and rows: V1 49.92 um, H1 and the north gap 49.14 um, the west and
# east gaps 48.48 um, and H0 44.70 to 48.48 um above the strip as sized, which
# leaves at least 1.52 um for the placed cells to fall short of the reserve
# (floorplan.tcl).
set partition_channel 49.8
set partition_gap 48.48
set strip_utilization 0.53
set growth 0.175
set die_margin {10.08 11.34}

# macro placement
# Memories stand on the south edge as MX, so that their pins face the logic above them.
set macro_halo 10.0
set macro_rules {
  tqm_lane any R0 any
  RM_IHPSG13_1P_* south MX north
}
# Rows beside the east end of the memory row are kept free of cells for this
# width, up to twice the keep-out above the memories' pin edge, and the south
# pins start east of them (see grid.tcl).
set memory_corner_keepout 40.0

# pins
set pin_edges {
  west {obs*}
  east {ref*}
  south {*}
}
set pin_layers {Metal3 Metal2}
# Observed and reference pins sit four Metal3 tracks apart. At two, the 29
# observed pins of lane 0 took 24 um of the edge, and the upright tracks of
# the west channel overflowed in the rows beside them (7 gcells in run
# top-c4-route-g, 27 once lane 2's scan outputs were steered down it, none
# at four).
set edge_pin_layer Metal3
set edge_pin_pitch 0.42
set edge_pin_tracks 4
# South pins stand four Metal2 tracks apart, against two from the pin placer.
set south_pin_pitch 1.92

# Until the chains are stitched, no flop drives the scan outputs.
set unstitched {scan_out*}

# routing
set routing_layers {Metal1 TopMetal1}
# The channels carry the top's wires between partitions that block every
# layer, so the top keeps more of Metal2 and Metal3 than the partition does
# (global-route overflow 35,659 at no reduction against 74,984 at the
# partition's 0.65 and 0.5, steered placement). Metal2 keeps all its tracks,
# since across the partition rows it runs in channels with few cells, where
# the 0.1 reduction left 67 overflow at the obs0 and ref1 pin rows.
set layer_adjustments {Metal2 0.0 Metal3 0.1}

# power grid
set supply_pins {
  VDD power {^VDD$ ^VDD!$ ^VDDARRAY!$}
  VSS ground {^VSS$ ^VSS!$}
}
set rail_width 0.44
set strap_width 2.2
set strap_pitch 75.6
set memory_strap_width 2.2
set memory_strap_pitch 15.0
set power_only_layer TopMetal2

# placement
set place_density 0.55
# Height of the opening left in the west and east channels' placement
# blockages for the edge registers, centred on their partition pins
set edge_register_window 120.0

