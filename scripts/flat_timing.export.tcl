# Netlist and parasitics of one level

set database $::env(FLAT_DATABASE)
set prefix $::env(FLAT_PREFIX)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source flow/scripts/parasitics.tcl

foreach file [split $::env(FLAT_LIBERTY)] {
  read_liberty $file
}
if {![file exists $database]} {
  error "no database $database"
}
read_db $database
set block [ord::get_db_block]
puts "read [$block getName] from $database"

# Count nets with routed wire, to tell a routed database from a placed one.
set signal_nets 0
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr signal_nets
  if {[$net getWire] ne "NULL"} { incr routed_nets }
}
set routed [expr {$signal_nets > 0 && $routed_nets >= 0.99 * $signal_nets}]
puts "nets with wires: $routed_nets of $signal_nets"

# Cells that pass the clock on: buffers, inverters and clock gates
proc clock_output {iterm} {
  set master [[$iterm getInst] getMaster]
  set name [$master getName]
  set pin [[$iterm getMTerm] getName]
  if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $name] && $pin eq "A"} {
    return [[$iterm getInst] findITerm [expr {[string match *inv* $name] ? "Y" : "X"}]]
  }
  if {[string match sg13g2_*lgcp_* $name] && $pin eq "CLK"} {
    return [[$iterm getInst] findITerm GCLK]
  }
  return ""
}

# Walk the clock network from each clock port: its buffers and its widest net.
set clock_info {}
foreach port {clk pclk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
  set pending [list [$bterm getNet]]
  set seen {}
  set buffers 0
  set widest 0
  set sinks 0
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      incr loads
      set output [clock_output $iterm]
      if {$output eq ""} {
        incr sinks
      } else {
        if {[string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} { incr buffers }
        if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  lappend clock_info $port $buffers $widest $sinks
  puts "clock $port: $buffers buffers, $sinks sinks, widest net $widest loads"
}

# Keep every cell in the netlist, antenna diodes too, since the parasitics name their pins.
write_verilog $prefix.v
puts "wrote $prefix.v"

# parasitics: extracted wires when routed, placement estimates otherwise
if {$routed} {
  # Give each via the technology LEF's resistance, as sign-off does.
  set tech [ord::get_db_tech]
  dict for {name ohms} [cut_resistances $platform/lef/sg13g2_tech.lef] {
    [$tech findLayer $name] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  write_spef $prefix.spef
  set source extracted
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement -spef_file $prefix.spef
  set source estimated
}
puts "wrote $prefix.spef ($source)"

# the top net on each pin of a hardened block
set pins [open $prefix.pins w]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    puts $pins "[$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]"
  }
}
close $pins

set info [open $prefix.info w]
puts $info [list database [file normalize $database] design [$block getName] parasitics $source \
  routed_nets $routed_nets signal_nets $signal_nets clocks $clock_info]
close $info
puts "wrote $prefix.info"
