# Routed clock trunk wires of a level, one segment a line, for scripts/trunk_image.py

source flow/scripts/common.tcl
source flow/$level/back_end.tcl
source flow/scripts/post_place.tcl
source scripts/trunk_nets.tcl
read_libraries
read_db $::env(INPUT)
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(OUTPUT) w]
lassign [box_microns [$block getDieArea]] x0 y0 x1 y1
puts $out "die $x0 $y0 $x1 $y1"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { puts $out "block [box_microns [$inst getBBox]]" }
}
# Straight pieces of a routed wire as {layer x0 y0 x1 y1} in microns
proc wire_pieces {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set pieces {}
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
        if {$last ne "" && $point ne $last} {
          lassign $last x0 y0
          lassign $point x1 y1
          lappend pieces [list $layer [microns [expr {min($x0, $x1)}]] [microns [expr {min($y0, $y1)}]] \
            [microns [expr {max($x0, $x1)}]] [microns [expr {max($y0, $y1)}]]]
        }
        set last $point
        dict set points [$decoder getJunctionId] $point
      } $::odb::dbWireDecoder_VIA - $::odb::dbWireDecoder_TECH_VIA {
        set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        set bottom [[$via getBottomLayer] getName]
        set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
        if {$last ne ""} { dict set points [$decoder getJunctionId] $last }
      }
  }
  return $pieces
}

set count 0
foreach net [trunk_nets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} { error "trunk [$net getName] is not routed" }
  incr count
  foreach piece [wire_pieces $wire] {
    puts $out "wire $piece"
  }
}
close $out
puts "$count trunks written to $::env(OUTPUT)"
