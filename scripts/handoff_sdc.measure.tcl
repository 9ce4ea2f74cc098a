# Port delays of one mode and corner, as sign-off reads them

source flow/scripts/common.tcl

# one corner, the routed database and its extracted wires
read_libraries $::SIGNOFF_CORNER
read_db $::env(INPUT)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1

# Note each port delay with the line of the constraint file that gives it.
set sdc [file normalize $::env(HANDOFF_SDC)]
set port_delays {}
foreach command {set_input_delay set_output_delay} {
  rename ::$command ::measured_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set frame [info frame -1]
    set line 0
    if {[dict exists $frame file] && [file normalize [dict get $frame file]] eq $::sdc} {
      set line [dict get $frame line]
    }
    set clock ""
    set referenced 0
    set side both
    set values {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      switch -- $word {
        -clock { set clock [lindex $args [incr index]] }
        -reference_pin { incr index; set referenced 1 }
        -max - -min { set side [string range $word 1 end] }
        default {
          if {![string match -* $word] || [string is double -strict $word]} { lappend values $word }
        }
      }
    }
    lappend ::port_delays [list $line COMMAND $clock $side [lindex $values 0] $referenced]
    uplevel 1 [list ::measured_COMMAND {*}$args]
  }]
}

# Read the constraints from the project's root, as sign-off does.
source $sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation

# Write the delays and the mean arrival of each clock that they count from.
set out [open $::env(OUTPUT) w]
set clocks {}
foreach delay $port_delays {
  puts $out "delay\t[join $delay \t]"
  lassign $delay line command clock side value referenced
  if {$referenced && $clock ni $clocks} { lappend clocks $clock }
}
foreach clock $clocks {
  set arrival [mean_clock_arrival $clock]
  puts $out "arrival\t$clock\t$arrival"
  puts "$clock: mean arrival at the registers $arrival ns at $::SIGNOFF_CORNER in $::SIGNOFF_MODE mode"
}
close $out
puts "[llength $port_delays] port delays, [llength $clocks] clocks measured"
