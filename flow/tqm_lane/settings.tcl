# Lane partition, physical settings

# macros
set macro_views(kit) {RM_IHPSG13_2P_512x32_c2_bm_bist}
set macro_views(own) {}
set macro_pattern RM_IHPSG13_2P_*

# floorplan
set utilization 0.53
set utilization_tolerance 0.02
set aspect 1.6
set aspect_tolerance 0.05
set growth 0.175
set die_margin {10.08 11.34}

# macro placement
# Pins of every memory face the central band: R0 on the north edge, MX on the south edge.
set macro_halo 10.0
set macro_rules {
  RM_IHPSG13_2P_* north R0 south
  RM_IHPSG13_2P_* south MX north
}

# pins
set pin_edges {
  west {obs_*}
  east {ref_*}
  south {*}
}
set pin_layers {Metal3 Metal2}

# Until the chains are stitched, no flop drives the scan outputs.
set unstitched {scan_out*}

# routing
set routing_layers {Metal1 TopMetal1}
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}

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
set supply_pin_layer TopMetal1

# placement
set place_density 0.55
