# One packed constraint file on the hand-off netlist

foreach file $::env(HANDOFF_LIBERTY) {
  read_liberty $file
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_DESIGN)

# Stop on a name that matches nothing. The query is called by uplevel, since
# OpenSTA's warnings parse the calling command as a list, which {*} breaks.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::lenient_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [uplevel 1 [linsert $args 0 ::lenient_QUERY]]
    if {![llength $found] && "-quiet" ni $args} {
      error "QUERY $args matches nothing"
    }
    return $found
  }]
}

# Stop on a file sourced from outside the hand-off folder, since chip
# integration has only that folder. This machine has the sign-off helper, so
# a packed file that still sourced it would read here and nowhere else.
set folder [file normalize [file dirname $::env(HANDOFF_SDC)]]
rename ::source ::packed_source
proc ::source {args} {
  set file [file normalize [lindex $args end]]
  if {[file dirname $file] ne $::folder} {
    error "sources $file, outside the hand-off folder $::folder"
  }
  uplevel 1 [list ::packed_source {*}$args]
}

puts "reading $::env(HANDOFF_SDC)"
if {[catch {read_sdc $::env(HANDOFF_SDC)} message]} {
  puts "Error: $::env(HANDOFF_SDC): $message"
  exit 1
}
puts "read $::env(HANDOFF_SDC): [llength [all_clocks]] clocks, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
