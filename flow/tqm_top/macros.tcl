# Top partitions and memories

source flow/scripts/common.tcl
load_stage $::env(INPUT)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [box_microns [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1

set partitions {}
set memories {}
foreach inst [macro_instances] {
  set master [[$inst getMaster] getName]
  if {$master eq $partition_master} {
    lappend partitions $inst
  } elseif {[string match $memory_pattern $master]} {
    lappend memories $inst
  }
}
if {[llength $partitions] != 4 || [llength $memories] != 3} {
  error "expected four partitions and three memories, found [llength $partitions] and [llength $memories]"
}

# Snap a point to the site grid of the core.
proc on_sites {x y} {
  global core_x0 core_y0 dbu
  set x [expr {$core_x0 + floor(($x - $core_x0) / 0.48 + 1e-6) * 0.48}]
  set y [expr {$core_y0 + floor(($y - $core_y0) / 3.78 + 1e-6) * 3.78}]
  return [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
}

proc place {inst orient x y} {
  $inst setOrient $orient
  $inst setLocation {*}[on_sites $x $y]
  $inst setPlacementStatus FIRM
  lassign [box_microns [$inst getBBox]] x0 y0
  puts [format "%s: %s at %.3f %.3f" [$inst getName] $orient $x0 $y0]
}

# Fill the 2 x 2 array in name order: south-west, south-east, north-west, north-east.
set master [[lindex $partitions 0] getMaster]
set width [microns [$master getWidth]]
set height [microns [$master getHeight]]
set west [expr {$die_x0 + $partition_gap}]
set east [expr {$die_x1 - $partition_gap - $width}]
set north [expr {$die_y1 - $partition_gap - $height}]
set south [expr {$north - $partition_channel - $height}]
foreach inst $partitions x [list $west $east $west $east] y [list $south $south $north $north] {
  place $inst R0 $x $y
}
puts [format "lower partitions %.2f um above the core's south edge, north gap %.2f um" \
  [expr {[lindex [box_microns [[lindex $partitions 0] getBBox]] 1] - $core_y0}] \
  [expr {$die_y1 - [lindex [box_microns [[lindex $partitions 2] getBBox]] 3]}]]

# Line the memories up along the south edge, west to east, with their keep-outs apart.
set x $core_x0
foreach inst $memories {
  place $inst MX $x $core_y0
  set x [expr {[lindex [box_microns [$inst getBBox]] 2] + 2 * $macro_halo + 0.48}]
}

# Cut the rows under each macro and its keep-out.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

set problems [check_macros]
foreach problem $problems { puts "macro placement: $problem" }
if {[llength $problems]} {
  error "illegal macro placement"
}

save_stage $::env(OUTPUT)
