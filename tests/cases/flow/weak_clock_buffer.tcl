# Routed lane with the clock buffer that drives the longest clock net swapped
# for sg13g2_buf_2: the pins of that net must then be over the SDC's
# clock-path limit
source flow/scripts/common.tcl
source flow/tqm_lane/back_end.tcl
source flow/scripts/post_place.tcl
read_libraries
read_db $::env(INPUT)
set planted ""
set longest 0
foreach entry [clock_network] {
  set net [lindex $entry 0]
  set driver ""
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![regexp {^sg13g2_buf_(8|16)$} [[$driver getMaster] getName]]} continue
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span > $longest} {
    set longest $span
    set planted $driver
  }
}
if {$planted eq ""} { error "no clock net driven by an sg13g2_buf_8 or _16" }
$planted swapMaster [[ord::get_db] findMaster sg13g2_buf_2]
puts [format "%s swapped for sg13g2_buf_2 (its net spans %.0f um)" [$planted getName] \
  [expr {$longest / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
write_db $::env(OUTPUT)
