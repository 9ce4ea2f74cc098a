# Hold routed clock trunks out of later detailed routes, and give them back
#
# The detailed router takes up and lays again every routed net that it reads
# from a saved database, on the whole layer stack, and it reads a ruled net's
# paths at the layer's own width. Routed first on their own layers, the
# partition's trunks came back with 469 pieces off Metal4 and Metal5 after the
# rest was routed round them (run record Clock trunks off their layers,
# section Trunks first).
#
# hold_trunks detaches each trunk's routed wire from its net and keeps it in
# the block, with its number in a property of the net, and gives the net
# special wiring of the same shapes in its place, without guides (kept in a
# second property): the router reads special wiring as fixed and routes the
# rest round it. free_trunks takes the special wiring away, attaches each held
# wire to its net again, as the router wrote it, and gives the guides back, for
# extraction, timing, the antenna check, the GDS and later repair rounds.

set trunk_hold_property trunk_held_wire

# Shapes of a routed wire as special wiring: rectangles with their true width
# and cut ends, vias at their origins
proc trunk_wire_to_special {net wire} {
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  set count 0
  while {[$paths getNextPath $path]} {
   while {[$paths getNextShape $path_shape]} {
    set shape [odb::dbWirePathShape_shape_get $path_shape]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set box [$via getBBox]
      # The via's box counts from its origin.
      set x [expr {[$shape xMin] - [$box xMin]}]
      set y [expr {[$shape yMin] - [$box yMin]}]
      odb::dbSBox_create $swire $via $x $y COREWIRE
    } else {
      set dx [expr {[$shape xMax] - [$shape xMin]}]
      set dy [expr {[$shape yMax] - [$shape yMin]}]
      set direction [expr {$dx >= $dy ? $::odb::dbSBox_HORIZONTAL : $::odb::dbSBox_VERTICAL}]
      set across [expr {$dx >= $dy ? $dy : $dx}]
      if {$across % 2} { error "[$net getName]: shape [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] has an odd width" }
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] COREWIRE $direction
    }
    incr count
   }
  }
  incr count [trunk_patches_to_special $net $wire $swire]
  return $count
}

# The router's patches (RECT entries of a wire, written after a point of a
# path) are not shapes of any path, so dbWirePathItr passes over them. Held
# without them, run lane-c4-route-h's trunks left the router free to lay
# other nets over their Metal2 and Metal3 patches at the pins: sign-off found
# 36 shorts and 102 spacing violations on its final layout. Each patch is
# read from the wire's opcodes (a PATH with its layer, then X and Y, then
# RECT with four offsets from that point) and held as a box of its own.
proc trunk_patches_to_special {net wire swire} {
  set tech [[[$net getBlock] getDataBase] getTech]
  set count 0
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    # opcodes: 0 PATH, 4 X, 5 Y, 11 OPERAND, 14 RECT (odb's dbWireOpcode.h)
    if {([$wire getOpcode $index] & 0x1f) != 14} continue
    set ops {}
    foreach offset {-3 -2 -1 1 2 3} {
      lappend ops [expr {[$wire getOpcode [expr {$index + $offset}]] & 0x1f}]
    }
    if {$ops ne {0 4 5 11 11 11}} {
      error "[$net getName]: patch at opcode $index is not a PATH, X, Y, RECT sequence ($ops)"
    }
    set layer [odb::dbTechLayer_getTechLayer $tech [$wire getData [expr {$index - 3}]]]
    if {$layer eq "NULL"} { error "[$net getName]: patch at opcode $index has no layer" }
    set x [$wire getData [expr {$index - 2}]]
    set y [$wire getData [expr {$index - 1}]]
    set x0 [expr {$x + [$wire getData $index]}]
    set y0 [expr {$y + [$wire getData [expr {$index + 1}]]}]
    set x1 [expr {$x + [$wire getData [expr {$index + 2}]]}]
    set y1 [expr {$y + [$wire getData [expr {$index + 3}]]}]
    odb::dbSBox_create $swire $layer [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
      [expr {max($x0, $x1)}] [expr {max($y0, $y1)}] COREWIRE $::odb::dbSBox_UNDEFINED
    incr count
  }
  return $count
}

# Hold every net of a list that has a routed wire; returns the number held
proc hold_trunks {nets} {
  global trunk_hold_property
  set held 0
  set shapes 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} continue
    if {[odb::dbIntProperty_find $net $trunk_hold_property] ne "NULL"} {
      error "[$net getName] is routed and has a held wire"
    }
    incr shapes [trunk_wire_to_special $net $wire]
    odb::dbIntProperty_create $net $trunk_hold_property [$wire getId]
    $wire detach
    # Keep the guides too, for the global route of a later repair round.
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set via [$guide getViaLayer]
      lappend guides [list [[$guide getLayer] getName] [expr {$via eq "NULL" ? "" : [$via getName]}] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    odb::dbStringProperty_create $net ${trunk_hold_property}_guides $guides
    $net clearGuides
    $net setSpecial
    incr held
  }
  puts "trunk hold: $held nets held as special wiring ($shapes shapes)"
  return $held
}

# Give back every held net's wire; returns the number freed
proc free_trunks {} {
  global trunk_hold_property
  set block [ord::get_db_block]
  set freed 0
  foreach net [$block getNets] {
    set property [odb::dbIntProperty_find $net $trunk_hold_property]
    if {$property eq "NULL"} continue
    if {![$net isSpecial]} { error "[$net getName] has a held wire but is no longer special" }
    if {[$net getWire] ne "NULL"} { error "[$net getName] has a wire while held" }
    set wire [odb::dbWire_getWire $block [$property getValue]]
    if {$wire eq "NULL" || [$wire getNet] ne "NULL"} { error "[$net getName]: held wire [$property getValue] is missing or attached" }
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
    $wire attach $net
    odb::dbProperty_destroy $property
    # Guides back in their first order: a new guide goes to the head of the list.
    set kept [odb::dbStringProperty_find $net ${trunk_hold_property}_guides]
    if {$kept eq "NULL"} { error "[$net getName] has a held wire but no kept guides" }
    set tech [[$block getDataBase] getTech]
    foreach entry [lreverse [$kept getValue]] {
      lassign $entry layer via x0 y0 x1 y1 congested jumper term
      set via [expr {$via eq "" ? "NULL" : [$tech findLayer $via]}]
      set guide [odb::dbGuide_create $net [$tech findLayer $layer] $via \
        [odb::Rect x $x0 $y0 $x1 $y1] $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $term
    }
    odb::dbProperty_destroy $kept
    incr freed
  }
  puts "trunk hold: $freed held nets given back their wires"
  return $freed
}
