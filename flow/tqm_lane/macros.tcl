# Lane memories on the north and south edges

source flow/scripts/common.tcl
load_stage $::env(INPUT)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [[$block getCoreArea] ll] core_x0 core_y0
lassign [[$block getCoreArea] ur] core_x1 core_y1
set memories [macro_instances]
if {[llength $memories] != 3} {
  error "expected three reference memories, found [llength $memories]"
}

# Put two memories in the north corners and the third in the south-east corner.
lassign $memories north_west north_east south_east
foreach {inst orient corner} [list $north_west R0 nw $north_east R0 ne $south_east MX se] {
  $inst setOrient $orient
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set x [expr {[string index $corner 1] eq "w" ? $core_x0 : $core_x1 - $width}]
  set y [expr {[string index $corner 0] eq "s" ? $core_y0 : $core_y1 - $height}]
  # Align to the site grid so rows beside the memory stay whole.
  set step [expr {round(0.48 * $dbu)}]
  set x [expr {$x - ($x - $core_x0) % $step}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts "[$inst getName]: $orient at [format {%.3f %.3f} [microns $x] [microns $y]]"
}

# Cut the rows under each memory and its keep-out.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

set problems [check_macros]
foreach problem $problems { puts "macro placement: $problem" }
if {[llength $problems]} {
  error "illegal macro placement"
}

save_stage $::env(OUTPUT)
