# Slew, capacitance and fanout of one level in one mode at one corner,
# against Liberty's limits and the SDC's (clock paths included)
#
# Run by scripts/sdc_limits.py with LEVEL, BUILD, LIMITS_DATABASE,
# LIMITS_SPEF and SIGNOFF_MODE, SIGNOFF_CORNER and SIGNOFF_ROLE set.

source flow/scripts/common.tcl
set database $::env(LIMITS_DATABASE)
set spef $::env(LIMITS_SPEF)
foreach file [list $database $spef] {
  if {![file exists $file]} { error "no file $file" }
}
puts "level $level, mode $::SIGNOFF_MODE, corner $::SIGNOFF_CORNER, database $database"

read_libraries $::SIGNOFF_CORNER
read_db $database
set ::clock_tree_built 1

# Keep the SDC's clock-path transition limit as the SDC sets it.
set clock_limit ""
rename ::set_max_transition ::sdc_set_max_transition
proc ::set_max_transition {args} {
  if {"-clock_path" in $args} {
    set value [lindex [lsearch -all -inline -not -glob $args -*] 0]
    if {$::clock_limit eq "" || $value < $::clock_limit} { set ::clock_limit $value }
  }
  ::sdc_set_max_transition {*}$args
}
read_constraints $::SIGNOFF_MODE
rename ::set_max_transition {}
rename ::sdc_set_max_transition ::set_max_transition
set_propagated_clock [all_clocks]
read_spef $spef

# Every driver of a net with a load must carry parasitics from the file, tie
# cells aside: their nets hold a constant. A driver with no load (the tree
# builder's dummy loads, an input port that nothing reads) has no wire to
# extract.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation \
  -> listed names partial]} {
  error "unparsed annotation report: $annotation"
}
set names [string trim $names]
if {[llength $names] != $listed} { error "annotation report lists [llength $names] of $listed drivers" }
set unannotated 0
set no_load 0
set tie 0
foreach name $names {
  set pin [sta::find_pin $name]
  set bterm [[ord::get_db_block] findBTerm $name]
  set iterm NULL
  if {$pin ne "" && $pin ne "NULL"} { set iterm [sta::sta_to_db_pin $pin] }
  if {$iterm ne "" && $iterm ne "NULL"} {
    set net [$iterm getNet]
    set master [[[$iterm getInst] getMaster] getName]
  } elseif {$bterm ne "NULL"} {
    set net [$bterm getNet]
    set master port
  } else {
    error "unannotated driver $name is not in the database"
  }
  set loads 0
  if {$net ne "NULL"} {
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} { incr loads }
    }
    # A port on the net is a load unless it is the driver itself.
    foreach other [$net getBTerms] {
      if {$other ne $bterm} { incr loads }
    }
  }
  if {!$loads} {
    incr no_load
  } elseif {[regexp {^sg13g2_tie[lh]$} $master]} {
    incr tie
  } else {
    incr unannotated
    puts "UNANNOTATED $name"
  }
}
puts "unannotated drivers: $no_load without a load, $tie tie cells, $unannotated others; $partial partially"
puts "ANNOTATION unannotated [expr {$unannotated + $partial}]"

# The counts as the timer keeps them, then every violator with its limit.
# (max_fanout_violation_count crashes the timer, so fanout is counted from the report.)
foreach kind {slew capacitance} {
  puts "COUNT $kind [sta::max_${kind}_violation_count]"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 1000000

# The SDC's clock-path limit, applied here to every pin that a propagated
# clock reaches, so that the check does not rest on the timer's choice of
# limit at a pin.
if {$clock_limit eq ""} { error "the SDC sets no clock-path transition limit" }
puts "CLOCK_LIMIT [format %.4f $clock_limit]"
set clock_pins 0
set worst_pin ""
set worst_slew 0.0
foreach pin [get_pins -hierarchical *] {
  if {![llength [get_property $pin clocks]]} continue
  incr clock_pins
  set slew 0.0
  foreach edge {rise fall} {
    set value [get_property $pin slew_max_$edge]
    if {$value > $slew} { set slew $value }
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $clock_limit} {
    puts [format "CLOCK_OVER %s %.4f %.4f" [get_full_name $pin] $slew $clock_limit]
  }
}
puts "CLOCK_PINS $clock_pins"
puts [format "CLOCK_WORST %s %.4f" $worst_pin $worst_slew]
puts "DONE $level $::SIGNOFF_MODE $::SIGNOFF_CORNER"
