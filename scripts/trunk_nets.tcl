# Clock trunks for the trunk checks

# Output of a cell that passes a clock on, or "" for a clock pin. Delay cells
# pass it on too, because the top's balancing puts them inside its tree.
proc trunk_output {iterm} {
  set output [clock_output $iterm]
  if {$output ne ""} { return $output }
  set inst [$iterm getInst]
  if {[string match sg13g2_dlygate* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
    return [$inst findITerm X]
  }
  return ""
}

# Nets of every clock network, from each clock port, that feed no clock pin
# directly. An antenna diode on a trunk is no clock pin, so a trunk that
# antenna repair gave a diode stays a trunk here.
proc trunk_nets {} {
  global antenna_diode
  set block [ord::get_db_block]
  set ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend ports $bterm }
    }
  }
  if {![llength $ports]} { error "no clock port with a net" }

  set trunks {}
  set visited {}
  set pending [lmap bterm $ports {$bterm getNet}]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $visited [$net getId]]} continue
    dict set visited [$net getId] 1
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[[[$iterm getInst] getMaster] getName] eq $antenna_diode} continue
      set output [trunk_output $iterm]
      if {$output eq ""} {
        incr sinks
      } elseif {[$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
    if {$sinks == 0} { lappend trunks $net }
  }
  return $trunks
}
