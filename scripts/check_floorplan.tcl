# Placed partition against its floorplan targets

source flow/scripts/common.tcl

set database $::env(INPUT)
set synthesized $build/synth.v
read_libraries
read_db $database

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures 0

proc verdict {name passed detail} {
  global failures
  if {$passed} {
    puts [format "PASS  %-14s %s" $name $detail]
  } else {
    puts [format "FAIL  %-14s %s" $name $detail]
    incr failures
  }
}

# targets
set target_utilization 0.53
set target_aspect 1.6
set target_layers {Metal1 TopMetal1}
set target_supply_layer TopMetal1
set target_sides {west {obs_*} east {ref_*} south {*}}

# settings
verdict settings [expr {$utilization == $target_utilization && $aspect == $target_aspect \
  && $routing_layers eq $target_layers && $supply_pin_layer eq $target_supply_layer
  && [lrange $pin_edges 0 end] eq [lrange $target_sides 0 end]}] \
  "utilization $utilization, aspect $aspect, layers [join $routing_layers -], supply pins on $supply_pin_layer"

# utilization: cells and macros over the core, with the growth reserve still unspent at placement
lassign [box_microns [$block getCoreArea]] cx0 cy0 cx1 cy1
set core_area [expr {($cx1 - $cx0) * ($cy1 - $cy0)}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set placed [expr {($cell_area + $macro_area) / $core_area}]
set reserve [expr {$growth * $cell_area / $core_area}]
set low [expr {$target_utilization - $reserve}]
set high [expr {$target_utilization + $utilization_tolerance}]
verdict utilization [expr {$placed >= $low && $placed <= $high}] \
  [format "%.1f%% placed, allowed %.1f%% to %.1f%% (target less the %.1f-point reserve for the tree and repair, up to %.0f point over)" \
    [expr {100 * $placed}] [expr {100 * $low}] [expr {100 * $high}] [expr {100 * $reserve}] [expr {100 * $utilization_tolerance}]]

# aspect
set ratio [expr {($cx1 - $cx0) / ($cy1 - $cy0)}]
verdict aspect [expr {abs($ratio - $target_aspect) <= $aspect_tolerance}] \
  [format "core %.1f x %.1f um, %.3f:1 (target %.1f +- %.2f)" [expr {$cx1 - $cx0}] [expr {$cy1 - $cy0}] $ratio $target_aspect $aspect_tolerance]

# macros: core, grid, spacing, orientation and pin side
set problems [check_macros]
verdict macros [expr {[llength $problems] == 0 && [llength [macro_instances]] == 3}] \
  [expr {[llength $problems] ? [join $problems "; "] : "[llength [macro_instances]] memories inside the core, on grid, R0 north and MX south, pins facing the centre"}]

# keep-outs: no cell within the halo of a macro
set intruders {}
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
foreach macro [macro_instances] {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      lappend intruders [$inst getName]
    }
  }
}
verdict keep-outs [expr {[llength $intruders] == 0}] \
  [expr {[llength $intruders] ? "[llength $intruders] cells inside a keep-out, first [lindex $intruders 0]" : "no cell within $macro_halo um of a memory"}]

# pin sides
lassign [box_microns [$block getDieArea]] dx0 dy0 dx1 dy1
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set want ""
  foreach {edge patterns} $target_sides {
    foreach pattern $patterns {
      if {$want eq "" && [string match $pattern $name]} { set want $edge }
    }
  }
  foreach pin [$bterm getBPins] {
    lassign [box_microns [$pin getBBox]] x0 y0 x1 y1
    set side [expr {$x0 <= $dx0 ? "west" : $x1 >= $dx1 ? "east" : $y0 <= $dy0 ? "south" : $y1 >= $dy1 ? "north" : "inside"}]
    incr counted
    if {$side ne $want} { lappend misplaced "$name on $side" }
  }
}
verdict pin-sides [expr {[llength $misplaced] == 0 && $counted > 0}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] pins off their edge, first [lindex $misplaced 0]" : "$counted pins: obs_* west, ref_* east, the rest south"}]

# scan replacement
set plain 0
set scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $scan_twins $master]} { incr plain }
  if {$master in [dict values $scan_twins]} { incr scan }
}
set netlist [open $synthesized]
set flops [regexp -all -line {^\s*sg13g2_dfrbpq?_[12]\s} [read $netlist]]
close $netlist
verdict scan [expr {$plain == 0 && $scan == $flops && $flops > 0}] \
  "$scan scan flops for $flops flops in synthesis, $plain left plain"

# routing layers
set layers [list [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName] \
  [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]]
set top_level [[$tech findLayer [lindex $target_layers 1]] getRoutingLevel]
set above {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} { lappend above [$bterm getName] }
      if {[$bterm getSigType] in {POWER GROUND} && [$layer getName] ne $target_supply_layer} {
        lappend above "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
verdict layers [expr {$layers eq $target_layers && [llength $above] == 0}] \
  "routing [join $layers -], [expr {[llength $above] ? "pins off their layers: [lrange $above 0 2]" : "supply pins on $target_supply_layer"}]"

puts "$failures checks failed"
set report [open $::env(OUTPUT) w]
puts $report "$failures checks failed"
close $report
if {$failures} {
  exit 1
}
