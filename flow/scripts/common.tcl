# Flow set-up shared by every stage

set_thread_count 4

set level $::env(LEVEL)
set build $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
source flow/$level/settings.tcl
if {[info exists ::env(FLOW_OVERRIDES)]} {
  puts "settings overridden by $::env(FLOW_OVERRIDES)"
  source $::env(FLOW_OVERRIDES)
}

# Time every stage at the slow corner in function mode, as sign-off names them.
foreach {name value} {SIGNOFF_MODE func SIGNOFF_CORNER slow_1p08V_125C SIGNOFF_ROLE slow} {
  if {![info exists ::env($name)]} { set ::env($name) $value }
  set ::$name $::env($name)
}

proc corner_libraries {corner} {
  global platform sram_dir macro_views
  set names [dict create \
    slow_1p08V_125C {slow_1p08V_125C slow_1p08V_125C} \
    typ_1p20V_25C {typ_1p20V_25C typ_1p20V_25C} \
    fast_1p32V_m40C {fast_1p32V_m40C fast_1p32V_m55C}]
  lassign [dict get $names $corner] cells memories
  set files [list $platform/lib/sg13g2_stdcell_$cells.lib]
  foreach macro $macro_views(kit) {
    lappend files $sram_dir/lib/${macro}_$memories.lib
  }
  foreach {macro path} $macro_views(own) {
    lappend files $path/${macro}_$corner.lib
  }
  return $files
}

proc read_libraries {{corner ""}} {
  global platform sram_dir macro_views
  if {$corner eq ""} { set corner $::SIGNOFF_CORNER }
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach macro $macro_views(kit) {
    read_lef $sram_dir/lef/$macro.lef
  }
  foreach {macro path} $macro_views(own) {
    read_lef $path/$macro.lef
  }
  foreach file [corner_libraries $corner] {
    read_liberty $file
  }
}

# Read the level's SDC so that any name that matches nothing stops the stage.
proc read_constraints {{mode ""}} {
  global level
  if {$mode eq ""} { set mode $::SIGNOFF_MODE }
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::lenient_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::lenient_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        error "QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set sdc constraints/$level.$mode.sdc
  if {[info exists ::env(FLOW_SDC)]} { set sdc $::env(FLOW_SDC) }
  set failed [catch {read_sdc $sdc} message]
  foreach query $queries {
    rename ::$query {}
    rename ::lenient_$query ::$query
  }
  if {$failed} {
    error "$sdc: $message"
  }
}

proc load_stage {database} {
  global platform
  read_libraries
  read_db $database
  read_constraints
  source $platform/setRC.tcl
}

proc save_stage {database} {
  write_db $database
  puts "saved $database"
}

# Stop the stage when a timing endpoint or input has no constraint. Scan
# outputs that no chain drives yet are the only exception.
proc require_constrained {} {
  global unstitched
  set untimed 0
  foreach found [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    puts [lindex $found 0]
    foreach object [lrange $found 1 end] {
      set skip 0
      foreach pattern $unstitched {
        if {[string match $pattern $object]} { set skip 1 }
      }
      if {$skip} {
        puts "  $object (no chain yet)"
      } else {
        puts "  $object"
        incr untimed
      }
    }
  }
  if {$untimed} {
    error "check_setup: the constraints leave $untimed objects untimed"
  }
}

proc report_area {label} {
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set dbu [$block getDbUnitsPerMicron]
  puts [format "%s: %d cells, %.0f um2 of standard cells" $label $cells [expr {$area / $dbu / $dbu}]]
}

# Scan twin of each flop that synthesis maps to
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Names of rebuffer cells that drive nothing but another rebuffer cell.
# repair_timing can string dozens of them along one path and then stop on it.
proc rebuffer_chains {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *rebuffer* [$inst getName]]} continue
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {![$iterm isOutputSignal]} { lappend loads [[$iterm getInst] getName] }
    }
    if {[llength $loads] == 1 && [string match *rebuffer* [lindex $loads 0]]} {
      lappend chained [$inst getName]
    }
  }
  return $chained
}

proc macro_instances {} {
  global macro_pattern
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $macro_pattern [$master getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach pair [lsort -index 0 $found] { lappend sorted [lindex $pair 1] }
  return $sorted
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Side of the macro that holds its signal pins, as placed
proc pin_side {inst} {
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  set sides {south 0 north 0 west 0 east 0}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    set x [microns $x]
    set y [microns $y]
    set distances [list south [expr {$y - $y0}] north [expr {$y1 - $y}] west [expr {$x - $x0}] east [expr {$x1 - $x}]]
    set nearest [lindex [lsort -stride 2 -index 1 -real $distances] 0]
    dict incr sides $nearest
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $sides] 0]
}

# Hold every macro to the core, the grid, its keep-out and its orientation.
proc check_macros {} {
  global macro_halo macro_rules
  set block [ord::get_db_block]
  lassign [box_microns [$block getCoreArea]] cx0 cy0 cx1 cy1
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set problems {}
  set boxes {}
  foreach inst [macro_instances] {
    set name [$inst getName]
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "$name is not fixed"
    }
    if {$x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1} {
      lappend problems "$name lies outside the core"
    }
    set box [$inst getBBox]
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend problems "$name is off the manufacturing grid"
    }
    foreach {other ox0 oy0 ox1 oy1} $boxes {
      if {$x0 < $ox1 + $macro_halo && $ox0 < $x1 + $macro_halo && $y0 < $oy1 + $macro_halo && $oy0 < $y1 + $macro_halo} {
        lappend problems "$name and $other are closer than the keep-out of $macro_halo um"
      }
    }
    lappend boxes $name $x0 $y0 $x1 $y1
    set rule [macro_rule $inst]
    if {$rule eq ""} {
      lappend problems "$name has no placement rule"
      continue
    }
    lassign $rule edge orient facing
    if {[$inst getOrient] ne $orient} {
      lappend problems "$name is [$inst getOrient], not $orient"
    }
    set side [pin_side $inst]
    if {$facing ne "any" && $side ne $facing} {
      lappend problems "$name has its pins facing $side, not $facing"
    }
  }
  return $problems
}

# Placement rule {edge orientation pin-side} that applies to a macro where it stands
proc macro_rule {inst} {
  global macro_rules
  set block [ord::get_db_block]
  lassign [box_microns [$block getCoreArea]] cx0 cy0 cx1 cy1
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  set edge [expr {($y0 + $y1) > ($cy0 + $cy1) ? "north" : "south"}]
  foreach {pattern rule_edge orient facing} $macro_rules {
    if {![string match $pattern [[$inst getMaster] getName]]} continue
    if {$rule_edge ne "any" && $rule_edge ne $edge} continue
    return [list $rule_edge $orient $facing]
  }
  return ""
}
