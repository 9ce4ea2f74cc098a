# Top power grid

source flow/scripts/common.tcl
load_stage $::env(INPUT)

# supply nets
foreach {net kind patterns} $supply_pins {
  foreach pattern $patterns {
    add_global_connection -net $net -pin_pattern $pattern -$kind
  }
}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Metal1 rails under TopMetal1 straps, and TopMetal2 straps over everything,
# which carry the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $power_only_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset 13.6
add_pdn_stripe -grid core -layer $power_only_layer -width $strap_width -pitch $strap_pitch -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers [list TopMetal1 $power_only_layer]

# Join the partitions' TopMetal1 supply pins from the TopMetal2 straps above them.
define_pdn_grid -macro -name partitions -cells $partition_master
add_pdn_connect -grid partitions -layers [list TopMetal1 $power_only_layer]

# The memories' supply pins run upright on Metal4: cross them with closer Metal5 straps.
define_pdn_grid -macro -name memories -cells $macro_views(kit)
add_pdn_stripe -grid memories -layer Metal5 -width $memory_strap_width -pitch $memory_strap_pitch -offset 5.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen

# Stop on any supply pin left off its net, and on a grid in pieces.
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "$unconnected supply pins are unconnected"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage $::env(OUTPUT)
