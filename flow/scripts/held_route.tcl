# Detailed routing with clock trunks held as special wiring (trunk_hold.tcl)
#
# With trunks held, the router ended both levels' first routes of run
# lane-c4-route-h and top-c4-route-j with a segmentation fault in
# dbITerm::setAccessPoint, while writing its pin access back to the database
# (io::Writer::updateDbAccessPoints). pin_access alone on the partition's held
# trunk route (11_trunks.odb) stopped the same way; with the trunks given back
# it ended cleanly, and so it did with the trunks held once the pin access
# that the database kept from the trunk route was cleared (8 min 12 s, 5
# threads, against 8 min 13 s with the trunks given back). So before each
# route with trunks held, the kept pin access is cleared and the router works
# it out again for every cell, which it does for a new database anyway.

# Nets held by hold_trunks
proc held_trunk_count {} {
  global trunk_hold_property
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[odb::dbIntProperty_find $net $trunk_hold_property] ne "NULL"} { incr count }
  }
  return $count
}

# Clear the pin access that the database keeps: every cell's pattern number,
# every pin's access points by pattern, and the block's own access points
proc clear_pin_access {} {
  set block [ord::get_db_block]
  set masters [dict create]
  set patterns 16
  foreach inst [$block getInsts] {
    set index [$inst getPinAccessIdx]
    if {$index >= $patterns} { set patterns [expr {$index + 1}] }
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
    $inst setPinAccessIdx -1
  }
  set pins 0
  dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        for {set index 0} {$index < $patterns} {incr index} { $mpin clearPinAccess $index }
        incr pins
      }
    }
  }
  # Clearing the pins freed their access points; destroy only what is left.
  set left 0
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
    incr left
  }
  puts "pin access cleared: [dict size $masters] masters, $pins pins, $left other access points"
}

# detailed_route, with the kept pin access cleared first while trunks are held
proc detailed_route_held {args} {
  set held [held_trunk_count]
  if {$held} {
    puts "$held trunk nets held: pin access to be worked out again"
    clear_pin_access
  }
  detailed_route {*}$args
}

# check_placement, with any held trunks given back meanwhile. DPL's blocked
# layer check rejects cells under the held special wiring once the trunks'
# patches are held too (trunk_patches_to_special): it failed 834 cells, clock
# cells and antenna diodes, in the first antenna round of the top's first
# repair round (DPL-0010, then DPL-0033, run top-c4-route-j), and on the same
# database it passes with the trunks given back. The trunks are held again
# after the check, patches and all.
proc check_placement_held {} {
  global trunk_hold_property
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[odb::dbIntProperty_find $net $trunk_hold_property] ne "NULL"} { lappend held $net }
  }
  if {![llength $held]} {
    check_placement -verbose
    return
  }
  free_trunks
  check_placement -verbose
  hold_trunks $held
}
