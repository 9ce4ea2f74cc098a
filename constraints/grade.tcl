# Grade set-up for every mode and level

# Read the corner from signoff's variables, from the environment otherwise.
proc grade_setting {name} {
  if {[info exists ::$name]} { return [set ::$name] }
  if {[info exists ::env($name)]} { return $::env($name) }
  return ""
}

set grade_corner [grade_setting SIGNOFF_CORNER]
set grade_role [grade_setting SIGNOFF_ROLE]
if {$grade_role eq ""} {
  switch -glob -- $grade_corner {
    slow_* { set grade_role slow }
    typ_* { set grade_role typical }
    fast_* { set grade_role fast }
    default { error "grade.tcl: set SIGNOFF_CORNER or SIGNOFF_ROLE before reading the SDC" }
  }
}

# derates
# The slow corner carries 5% on-chip variation and 7% end-of-life ageing on late
# cell delays (1.05 x 1.07), so setup and hold there are judged on aged cells.
switch -- $grade_role {
  slow { set grade_late_cell 1.1235 }
  typical - fast { set grade_late_cell 1.05 }
  default { error "grade.tcl: unknown corner role '$grade_role'" }
}
set_timing_derate -cell_delay -late $grade_late_cell
set_timing_derate -cell_delay -early 0.95
set_timing_derate -net_delay -late 1.05
set_timing_derate -net_delay -early 0.95

# transition limits
set_max_transition 0.8 [current_design]
set_max_transition -clock_path 0.4 [all_clocks]

# uncertainty
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[llength [get_clocks -quiet pclk]]} {
  set_clock_uncertainty -setup 0.6 [get_clocks pclk]
  set_clock_uncertainty -hold 0.05 [get_clocks pclk]
}
