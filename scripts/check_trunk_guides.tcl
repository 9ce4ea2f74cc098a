# Clock trunk guides off the trunk layers after global route

source flow/scripts/common.tcl
source flow/$level/back_end.tcl
source flow/scripts/post_place.tcl
source scripts/trunk_nets.tcl
read_libraries
read_db $::env(INPUT)
read_constraints

set block [ord::get_db_block]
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

# Take the gcell size from the grid, since a guide is a run of whole gcells.
set grid [$block getGCellGrid]
if {$grid eq "NULL" || [llength [$grid getGridX]] < 2} {
  fail "no gcell grid in $::env(INPUT): not globally routed"
  close $report
  exit 1
}
set gcell [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]

set trunks [trunk_nets]
note "[llength $trunks] clock nets above the leaf level in $::env(INPUT), gcells of [format %.2f [expr {$gcell / double($dbu)}]] um"
note "allowed: guides off [join $clock_trunk_layers /] no longer than the pin's own gcell"

# Measure each guide off the trunk layers by its span beyond one gcell: a via
# stack down to a pin spans nothing, a guide along a row of gcells does.
set unguided 0
set stacks 0
set pieces 0
set touching 0
set touching_nets 0
set totals {}
foreach net $trunks {
  set name [$net getName]
  set guides [$net getGuides]
  if {![llength $guides]} {
    incr unguided
    continue
  }
  set off_layer 0
  set stack_cells {}
  foreach guide $guides {
    set layer [[$guide getLayer] getName]
    set box [$guide getBox]
    set span [expr {max([$box dx], [$box dy]) - $gcell}]
    dict incr totals $layer [expr {max($span, 0)}]
    if {$layer in $clock_trunk_layers} continue
    if {$span <= 0} {
      dict set stack_cells [expr {[$box xMin] / $gcell}],[expr {[$box yMin] / $gcell}] 1
      continue
    }
    incr pieces
    set off_layer [expr {$off_layer + $span}]
    note [format "%s: %.2f um of guide on %s at (%.2f %.2f)" $name [expr {$span / double($dbu)}] $layer \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
  # Count pin stacks in neighbouring gcells, which the detailed router
  # joins on the lower layers instead of over the trunk layers.
  set cells [dict keys $stack_cells]
  incr stacks [llength $cells]
  set pairs 0
  for {set i 0} {$i < [llength $cells]} {incr i} {
    lassign [split [lindex $cells $i] ,] x0 y0
    for {set j [expr {$i + 1}]} {$j < [llength $cells]} {incr j} {
      lassign [split [lindex $cells $j] ,] x1 y1
      if {abs($x1 - $x0) <= 1 && abs($y1 - $y0) <= 1} { incr pairs }
    }
  }
  if {$pairs} {
    incr touching $pairs
    incr touching_nets
    note "$name: $pairs pairs of pin stacks in neighbouring gcells"
  }

  if {$off_layer > $trunk_stub_limit * $dbu} {
    fail [format "%s: %.2f um of guide off the trunk layers" $name [expr {$off_layer / double($dbu)}]]
  }
}

dict for {layer length} $totals {
  note [format "trunk guide span on %-9s %10.1f um" $layer [expr {$length / double($dbu)}]]
}
note "$stacks pin stacks and $pieces guide pieces off [join $clock_trunk_layers /]"
note "$touching pairs of pin stacks in neighbouring gcells on $touching_nets nets"
if {$unguided} {
  fail "$unguided of [llength $trunks] clock trunks have no guide"
}
if {![llength $trunks]} {
  fail "no clock trunk found below the clk port"
}
if {$failures} {
  note "trunk guide check: $failures failures"
  close $report
  exit 1
}
note "trunk guide check: PASS"
close $report
