# Clock trunk layers and rule on the routed database

source flow/scripts/common.tcl
source flow/$level/back_end.tcl
source flow/$level/checks.tcl
source flow/scripts/post_place.tcl
source scripts/trunk_nets.tcl
read_libraries
read_db $::env(INPUT)
read_constraints

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(OUTPUT) w]
set failures 0

proc note {line} {
  global report
  puts $line
  puts $report $line
}

proc fail {line} {
  global failures
  note "FAIL  $line"
  incr failures
}

# Straight wire segments of a net as {layer length_dbu x y}, from its routed wire
proc wire_segments {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set segments {}
  set layer ""
  set last ""
  set points {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
    switch -- $opcode \
      $::odb::dbWireDecoder_PATH - $::odb::dbWireDecoder_SHORT - $::odb::dbWireDecoder_VWIRE {
        set layer [[$decoder getLayer] getName]
        set last ""
      } $::odb::dbWireDecoder_JUNCTION {
        set layer [[$decoder getLayer] getName]
        set last [dict get $points [$decoder getJunctionValue]]
      } $::odb::dbWireDecoder_POINT - $::odb::dbWireDecoder_POINT_EXT {
        set point [lrange [$decoder getPoint] 0 1]
        if {$last ne ""} {
          set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
          if {$length > 0} { lappend segments [list $layer $length {*}$last] }
        }
        set last $point
        dict set points [$decoder getJunctionId] $point
      } $::odb::dbWireDecoder_VIA - $::odb::dbWireDecoder_TECH_VIA {
        # The path goes on from the via's other layer.
        set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        set bottom [[$via getBottomLayer] getName]
        set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
        if {$last ne ""} { dict set points [$decoder getJunctionId] $last }
      }
  }
  return $segments
}

# Hold the trunks to the layers of the requirement, which the level sets
# apart from the router's clock layer range.
if {![info exists trunk_check_layers]} {
  error "flow/$level/checks.tcl sets no trunk_check_layers"
}

set trunks [trunk_nets]
note "[llength $trunks] clock nets above the leaf level in $::env(INPUT)"
note "allowed: wires on [join $trunk_check_layers { and }], pieces of at most $trunk_stub_limit um on other layers at the pins, rule of at least twice the layer's width and spacing"

set checked {}
set off_layer 0
set longest_stub 0
set totals {}
foreach net $trunks {
  set name [$net getName]

  # rule of double width and double spacing on the trunk layers
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    fail "$name has no non-default rule"
  } else {
    foreach layer_name $trunk_check_layers {
      set layer [$tech findLayer $layer_name]
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule eq "NULL"} {
        fail "$name: rule [$rule getName] has no $layer_name entry"
        continue
      }
      set width [$layer_rule getWidth]
      set spacing [$layer_rule getSpacing]
      if {$width < 2 * [$layer getWidth] || $spacing < 2 * [$layer getSpacing]} {
        fail [format "%s: rule %s on %s is %.3f wide at %.3f spacing, under twice %.3f and %.3f" $name [$rule getName] \
          $layer_name [expr {$width / double($dbu)}] [expr {$spacing / double($dbu)}] \
          [expr {[$layer getWidth] / double($dbu)}] [expr {[$layer getSpacing] / double($dbu)}]]
      }
    }
    dict incr checked [$rule getName]
  }

  # wires on the trunk layers, with only short pieces elsewhere
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    fail "$name is not routed"
    continue
  }
  foreach segment [wire_segments $wire] {
    lassign $segment layer length x y
    dict incr totals $layer $length
    if {$layer in $trunk_check_layers} continue
    set microns [expr {$length / double($dbu)}]
    if {$microns > $longest_stub} { set longest_stub $microns }
    if {$microns > $trunk_stub_limit} {
      incr off_layer
      fail [format "%s: %.2f um on %s at (%.2f %.2f)" $name $microns $layer [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
}
note "$off_layer trunk pieces off [join $trunk_check_layers /] over $trunk_stub_limit um"

dict for {layer length} $totals {
  note [format "trunk wire on %-9s %10.1f um" $layer [expr {$length / double($dbu)}]]
}
note [format "longest piece off the trunk layers: %.2f um" $longest_stub]
dict for {name count} $checked {
  note "$count nets on rule $name"
}
if {![llength $trunks]} {
  fail "no clock trunk found below the clk port"
}
if {$failures} {
  note "trunk check: $failures failures"
  close $report
  exit 1
}
note "trunk check: PASS"
close $report
