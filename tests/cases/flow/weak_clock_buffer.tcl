# Routed lane with one leaf clock buffer of the tree swapped for the weakest
# buffer: its clock pins must then be over the SDC's clock-path limit
source flow/scripts/common.tcl
source flow/tqm_lane/back_end.tcl
source flow/scripts/post_place.tcl
read_libraries
read_db $::env(INPUT)
set block [ord::get_db_block]
set planted ""
foreach entry [clock_network] {
  lassign $entry net sinks
  if {$sinks < 6} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^sg13g2_buf_(8|16)$} [[[$iterm getInst] getMaster] getName]]} {
      set planted [$iterm getInst]
    }
  }
  if {$planted ne ""} break
}
if {$planted eq ""} { error "no leaf clock buffer of size 8 or 16 with six clock pins or more" }
$planted swapMaster [[ord::get_db] findMaster sg13g2_buf_1]
puts "[$planted getName] swapped for sg13g2_buf_1"
write_db $::env(OUTPUT)
