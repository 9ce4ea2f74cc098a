# Vias between crossing supply straps of one net
#
# The grid generator adds a strap of the lower layer's least width in a
# channel where its pitch leaves a net out, and then finds no room for the via
# up to the strap above (PDN-0110 in the grid stage). In the channel between
# u_lane0 and u_lane1, and the one above it, the VSS strap on TopMetal1 is
# 1.64 um wide and met 36 TopMetal2 straps of VSS without a via, so its rails
# drew their current through the far ends of the channel: 2.07% static drop at
# clkbuf_1_1_2_clk in run top-c4-route-i. Each crossing without a via gets a
# pad on the lower layer, as wide as the via's own enclosure, and the via, both
# centred on the upper strap.

# Boxes of the net's special wires on a layer, as {x0 y0 x1 y1} in database units
proc strap_boxes {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# Via boxes of the net that join the two layers
proc strap_via_boxes {net lower upper} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} { set via [$box getTechVia] }
      if {[[$via getBottomLayer] getName] ne $lower || [[$via getTopLayer] getName] ne $upper} continue
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Crossings of upright straps on the lower layer with level straps on the
# upper layer of the same net that hold no via, as {net strap crossing level}
proc missing_strap_vias {lower upper} {
  set block [ord::get_db_block]
  set missing {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set vias [strap_via_boxes $net $lower $upper]
    set levels [lmap box [strap_boxes $net $upper] {
      lassign $box x0 y0 x1 y1
      expr {$x1 - $x0 > $y1 - $y0 ? $box : [continue]}
    }]
    foreach strap [strap_boxes $net $lower] {
      lassign $strap sx0 sy0 sx1 sy1
      if {$sy1 - $sy0 <= $sx1 - $sx0} continue
      foreach level $levels {
        lassign $level lx0 ly0 lx1 ly1
        set crossing [list [expr {max($sx0, $lx0)}] [expr {max($sy0, $ly0)}] \
          [expr {min($sx1, $lx1)}] [expr {min($sy1, $ly1)}]]
        lassign $crossing cx0 cy0 cx1 cy1
        if {$cx0 >= $cx1 || $cy0 >= $cy1} continue
        set found 0
        foreach via $vias {
          if {[boxes_overlap $via $crossing]} { set found 1; break }
        }
        if {!$found} { lappend missing [list $net $strap $crossing $level] }
      }
    }
  }
  return $missing
}

# The block via that joins the two layers at most crossings of the grid
proc common_strap_via {lower upper} {
  set block [ord::get_db_block]
  set counts [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
        set via [$box getBlockVia]
        if {[[$via getBottomLayer] getName] eq $lower && [[$via getTopLayer] getName] eq $upper} {
          dict incr counts [$via getName]
        }
      }
    }
  }
  if {![dict size $counts]} { error "no via joins $lower and $upper anywhere in the grid" }
  set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  return [$block findVia $best]
}

# Straight pieces of routed signal wire on a layer, as boxes of the layer's
# width around each piece, by net
proc signal_wire_boxes {layer} {
  set block [ord::get_db_block]
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set half [expr {[$tech_layer getWidth] / 2}]
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      set layer_rule [$rule getLayerRule $tech_layer]
      if {$layer_rule ne "NULL"} { set half [expr {[$layer_rule getWidth] / 2}] }
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set current ""
    set last ""
    set points [dict create]
    while {1} {
      set opcode [$decoder next]
      if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
      if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
        set current [[$decoder getLayer] getName]
        set last ""
      } elseif {$opcode == $::odb::dbWireDecoder_JUNCTION} {
        set current [[$decoder getLayer] getName]
        set last [dict get $points [$decoder getJunctionValue]]
      } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$current eq $layer && $last ne ""} {
          lassign $last x0 y0
          lassign $point x1 y1
          lappend found [list [$net getName] [list [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
            [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]]]
        }
        set last $point
        dict set points [$decoder getJunctionId] $point
      } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
        # The path goes on from the via's other layer.
        set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        set bottom [[$via getBottomLayer] getName]
        set current [expr {$current eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
        if {$last ne ""} { dict set points [$decoder getJunctionId] $last }
      }
    }
  }
  return $found
}

# Add a pad and a via at each crossing without one. The pad keeps the lower
# layer's spacing to every shape of other nets on that layer, or the stage stops.
proc join_strap_crossings {lower upper} {
  set block [ord::get_db_block]
  set tech_layer [[[ord::get_db] getTech] findLayer $lower]
  set spacing [$tech_layer getSpacing]
  set missing [missing_strap_vias $lower $upper]
  if {![llength $missing]} {
    puts "strap vias: every crossing of $lower and $upper straps of one net holds a via"
    return 0
  }
  set via [common_strap_via $lower $upper]
  set pad_width 0
  set pad_height 0
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $lower} {
      set pad_width [expr {max($pad_width, [$box xMax] - [$box xMin])}]
      set pad_height [expr {max($pad_height, [$box yMax] - [$box yMin])}]
    }
  }
  if {!$pad_width} { error "via [$via getName] has no shape on $lower" }

  # Shapes of every net on the lower layer, near a crossing
  set near {}
  foreach entry $missing {
    lassign $entry net strap crossing
    lappend near [lindex $strap 0]
  }
  set x_low [expr {[tcl::mathfunc::min {*}$near] - 10 * $pad_width}]
  set x_high [expr {[tcl::mathfunc::max {*}$near] + 10 * $pad_width}]
  set obstacles {}
  foreach {name box} [concat {*}[signal_wire_boxes $lower]] {
    if {[lindex $box 2] < $x_low || [lindex $box 0] > $x_high} continue
    lappend obstacles [list $name $box]
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach box [strap_boxes $net $lower] {
      if {[lindex $box 2] < $x_low || [lindex $box 0] > $x_high} continue
      lappend obstacles [list [$net getName] $box]
    }
  }

  set dbu [$block getDbUnitsPerMicron]
  set added 0
  foreach entry $missing {
    lassign $entry net strap crossing level
    lassign $strap sx0 sy0 sx1 sy1
    lassign $level lx0 ly0 lx1 ly1
    # The via stands on the upper strap's centre line, also where the lower
    # strap ends inside the upper one's width: centred on such a sliver of
    # crossing, its enclosure stood 1 um out of the TopMetal2 strap, a tab
    # narrower than TopMetal2's least width (TM2.a in the sign-off of run
    # top-c4-route-l, at (2185.70, 1689.74)).
    set y [expr {($ly0 + $ly1) / 2}]
    set x [expr {($sx0 + $sx1) / 2}]
    # The pad stands centred on the strap, or flush with either edge of it.
    set placed ""
    foreach left [list [expr {$x - $pad_width / 2}] $sx0 [expr {$sx1 - $pad_width}]] {
      set pad [list $left [expr {$y - $pad_height / 2}] [expr {$left + $pad_width}] [expr {$y + $pad_height / 2}]]
      lassign $pad px0 py0 px1 py1
      set keep [list [expr {$px0 - $spacing}] [expr {$py0 - $spacing}] [expr {$px1 + $spacing}] [expr {$py1 + $spacing}]]
      set clear 1
      foreach obstacle $obstacles {
        lassign $obstacle name box
        if {$name ne [$net getName] && [boxes_overlap $box $keep]} { set clear 0; break }
      }
      if {$clear} { set placed $pad; break }
    }
    if {$placed eq ""} {
      error [format "no room for a via pad of %s at (%.2f, %.2f)" [$net getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    lassign $placed px0 py0 px1 py1
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire $tech_layer $px0 $py0 $px1 $py1 STRIPE
    odb::dbSBox_create $swire $via [expr {($px0 + $px1) / 2}] $y STRIPE
    incr added
    puts [format "strap via: %s %s pad and %s at (%.2f, %.2f)" [$net getName] $lower [$via getName] \
      [expr {double($px0 + $px1) / 2 / $dbu}] [expr {double($y) / $dbu}]]
  }
  set left [llength [missing_strap_vias $lower $upper]]
  if {$left} { error "$left crossings of $lower and $upper straps still hold no via" }
  puts "strap vias: $added added between $lower and $upper"
  return $added
}
