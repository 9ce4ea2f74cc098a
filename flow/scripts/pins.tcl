# Pins by edge

source flow/scripts/common.tcl
load_stage $::env(INPUT)

set block [ord::get_db_block]
lassign [box_microns [$block getDieArea]] die_x0 die_y0 die_x1 die_y1

# Free span of an edge: the longest stretch that no macro and its keep-out shadows.
proc free_span {edge} {
  global die_x0 die_y0 die_x1 die_y1 die_margin macro_halo
  set reach [expr {[tcl::mathfunc::max {*}$die_margin] + $macro_halo + 1.0}]
  if {$edge in {west east}} {
    set span [list $die_y0 $die_y1]
  } else {
    set span [list $die_x0 $die_x1]
  }
  set blocked {}
  foreach inst [macro_instances] {
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    switch $edge {
      west { if {$x0 - $die_x0 <= $reach} { lappend blocked [list [expr {$y0 - $macro_halo}] [expr {$y1 + $macro_halo}]] } }
      east { if {$die_x1 - $x1 <= $reach} { lappend blocked [list [expr {$y0 - $macro_halo}] [expr {$y1 + $macro_halo}]] } }
      south { if {$y0 - $die_y0 <= $reach} { lappend blocked [list [expr {$x0 - $macro_halo}] [expr {$x1 + $macro_halo}]] } }
      north { if {$die_y1 - $y1 <= $reach} { lappend blocked [list [expr {$x0 - $macro_halo}] [expr {$x1 + $macro_halo}]] } }
    }
  }
  lassign $span start end
  set best {0 0}
  set cursor $start
  foreach interval [lsort -real -index 0 $blocked] {
    lassign $interval low high
    if {$low - $cursor > [lindex $best 1] - [lindex $best 0]} { set best [list $cursor $low] }
    set cursor [expr {max($cursor, $high)}]
  }
  if {$end - $cursor > [lindex $best 1] - [lindex $best 0]} { set best [list $cursor $end] }
  return $best
}

# Give each port the first edge whose patterns match it.
set sides {west left east right south bottom north top}
set assigned {}
foreach {edge patterns} $pin_edges {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || [dict exists $assigned $name]} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        dict set assigned $name $edge
        break
      }
    }
  }
  if {![llength $names]} continue
  lassign [free_span $edge] low high
  puts [format "%s: %d pins between %.1f and %.1f um" $edge [llength $names] $low $high]
  set_io_pin_constraint -pin_names $names -region [dict get $sides $edge]:[format %.2f-%.2f $low $high]
}

lassign $pin_layers horizontal vertical
place_pins -hor_layers $horizontal -ver_layers $vertical -min_distance 2 -min_distance_in_tracks

save_stage $::env(OUTPUT)
