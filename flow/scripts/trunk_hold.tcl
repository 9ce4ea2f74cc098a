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
