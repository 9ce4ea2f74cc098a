# Clock trunks for the trunk checks: nets of the clock network that feed no
# clock pin directly. An antenna diode on a trunk is no clock pin, so a trunk
# that antenna repair gave a diode stays a trunk here (clock_trunks alone
# counted the diode as a sink: 556 of the 558 trunks of run lane-c4-route-h's
# first route).
proc trunk_nets {} {
  global antenna_diode
  set trunks {}
  foreach entry [clock_network] {
    lassign $entry net sinks
    if {$sinks > 0} {
      set sinks 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [clock_output $iterm] ne ""} continue
        if {[[[$iterm getInst] getMaster] getName] eq $antenna_diode} continue
        incr sinks
      }
    }
    if {$sinks == 0} { lappend trunks $net }
  }
  return $trunks
}
