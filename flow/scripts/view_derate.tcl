# The grade's derates in a partition's check arcs
#
# write_timing_model builds a view from delays without derates: a view of the
# partition written with the grade's derates and one written with every derate
# at 1.0 are the same file (run lane-c4-route-i, slow corner). The view's
# delay arcs are cells to the level above, which derates them there, but its
# setup and hold arcs are checks, which no derate reaches. So a view left so
# takes the partition's internal data delay and capture clock latency at their
# nominal values, where flat timing takes the data late and the clock early
# for setup, and the other way round for hold: on run top-c4-route-k the
# partition's arc for cfg_addr[6] read -1.291 ns of setup, and the same path
# flat -1.033 ns.
#
# view_derate::shifts and view_derate::apply move each input's check arcs by
# what the derates take from its worst path to a register or memory: the
# worst setup (and hold) slack from the input without the derates, less that
# with them, less what the derates move the input's own arrival by. Since a
# check arc is a constant less that slack, the moved arc is the one that a
# model with the derates would hold. Each edge of each input is moved by its
# own figure for each clock.

namespace eval view_derate {
  variable roles {max setup_rising min hold_rising}
}

# Worst slack of the paths from one edge of an input to a register or memory
# of one clock, with the input's own arrival on that path, or "" when no such
# path is timed
proc view_derate::worst_slack {port edge delay clock} {
  set paths [find_timing_paths -path_delay $delay -${edge}_from [get_ports $port] -to [get_clocks $clock] \
    -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
  foreach path $paths {
    # Paths that end at an output of the level are delay arcs of the view.
    if {[string first / [get_full_name [$path pin]]] < 0} continue
    set start [[$path path] start_path]
    return [list [sta::time_sta_ui [$path slack]] [sta::time_sta_ui [$start arrival]]]
  }
  return ""
}

# slack and input arrival of every input, edge, delay and clock:
# dict "port edge delay clock" -> {slack arrival}
proc view_derate::slacks {ports clocks} {
  set found {}
  foreach port $ports {
    foreach clock $clocks {
      foreach edge {rise fall} {
        foreach delay {max min} {
          dict set found [list $port $edge $delay $clock] [worst_slack $port $edge $delay $clock]
        }
      }
    }
  }
  return $found
}

# The shift of each input's check arcs: dict "port edge timing_type
# related_pin" -> ns. An input's delay in the SDC may count from a register's
# clock pin, whose latency the derates move too, so the shift leaves out
# what they move the input's own arrival by. Inputs that the SDC gives no
# timed path (such as the partition's scan_en and test_mode while views are
# written) are timed from a delay of 0 after each clock. Call it once the
# view is written: it leaves every derate of the session at 1.0.
proc view_derate::shifts {} {
  variable roles
  set ports {}
  foreach port [all_inputs -no_clocks] {
    lappend ports [get_full_name $port]
  }
  set clocks {}
  set sources {}
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set source [get_property $clock sources]
    if {[llength $source] != 1} {
      error "view_derate: clock $name has [llength $source] sources, not one port"
    }
    lappend clocks $name
    dict set sources $name [get_full_name [lindex $source 0]]
  }
  set derated [slacks $ports $clocks]
  set free {}
  foreach port $ports {
    set timed 0
    dict for {key found} $derated {
      if {[lindex $key 0] eq $port && $found ne ""} { set timed 1; break }
    }
    if {!$timed} { lappend free $port }
  }
  if {[llength $free]} {
    foreach clock $clocks {
      set_input_delay -max 0.0 -clock $clock -add_delay [get_ports $free]
      set_input_delay -min 0.0 -clock $clock -add_delay [get_ports $free]
    }
    set derated [dict merge $derated [slacks $free $clocks]]
  }
  foreach kind {cell_delay net_delay} {
    foreach side {late early} {
      set_timing_derate -$kind -$side 1.0
    }
  }
  set nominal [slacks $ports $clocks]

  set shifts {}
  foreach key [dict keys $derated] {
    lassign $key port edge delay clock
    set with [dict get $derated $key]
    set without [dict get $nominal $key]
    if {($with eq "") != ($without eq "")} {
      error "view_derate: $port $edge $delay to $clock is timed [expr {$with eq "" ? "only without" : "only with"}] the derates"
    }
    if {$with eq ""} continue
    lassign $with slack_with arrival_with
    lassign $without slack_without arrival_without
    # A later input arrival takes setup slack and gives hold slack.
    set moved [expr {$arrival_with - $arrival_without}]
    if {$delay eq "min"} { set moved [expr {-$moved}] }
    dict set shifts [list $port $edge [dict get $roles $delay] [dict get $sources $clock]] \
      [expr {$slack_without - $slack_with - $moved}]
  }
  puts "view_derate: [llength $ports] inputs ([llength $free] timed from a delay of 0), [dict size $shifts] check edges with a timed path to a register or memory"
  return $shifts
}

# Move the check arcs of a Liberty view written by write_timing_model by the
# shifts, in place. Stops on a check arc that it can't read, and on a shift
# that finds no arc.
proc view_derate::apply {path shifts} {
  set in [open $path]
  set lines [split [read $in] \n]
  close $in

  set pin ""
  set type ""
  set related ""
  set edge ""
  set moved {}
  set output {}
  set largest 0.0
  foreach line $lines {
    if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> name]} {
      set pin $name
      set type ""
    } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
      set type ""
      set related ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> found]} {
      set related $found
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> found]} {
      set type $found
    } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> found]} {
      set edge $found
    } elseif {[regexp {^(\s*)values\((.*)\);\s*$} $line -> indent body] && $type in {setup_rising hold_rising}} {
      set key [list $pin $edge $type $related]
      if {$edge eq ""} {
        error "view_derate: $path: values outside a constraint table at pin $pin"
      }
      if {[dict exists $shifts $key]} {
        set shift [dict get $shifts $key]
        set rows {}
        foreach row [regexp -all -inline {"[^"]*"} $body] {
          set numbers {}
          foreach value [split [string trim $row \"] ,] {
            set value [string trim $value]
            if {![string is double -strict $value]} {
              error "view_derate: $path: pin $pin: unreadable value '$value'"
            }
            lappend numbers [format %.5f [expr {$value + $shift}]]
          }
          lappend rows "\"[join $numbers {, }]\""
        }
        if {![llength $rows]} {
          error "view_derate: $path: pin $pin: unreadable values $body"
        }
        set line "${indent}values([join $rows {, }]);"
        dict set moved $key 1
        set largest [expr {max($largest, abs($shift))}]
      }
      set edge ""
    }
    lappend output $line
  }
  set missing {}
  foreach key [dict keys $shifts] {
    if {![dict exists $moved $key]} { lappend missing $key }
  }
  if {[llength $missing]} {
    error "view_derate: $path has no check arc for [llength $missing] shifted edges, first [lindex $missing 0]"
  }
  set out [open $path w]
  puts -nonewline $out [join $output \n]
  close $out
  puts [format "view_derate: moved %d check arcs of %s, by up to %.3f ns" [dict size $moved] [file tail $path] $largest]
}
