# Clock tree, trunk rule and timing repair

source flow/scripts/common.tcl
source flow/$level/back_end.tcl
source flow/scripts/post_place.tcl
load_stage $::env(INPUT)
free_test_controls

# Buffer every port but the clock, so that each port that switches has a buffer.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
report_area "ports buffered"

# Time clock wires on the trunk layers: the platform's clock wire is about four
# times as resistive, and the tree built on it was 0.7 ns out of balance once routed.
set_wire_rc -clock -layers $clock_wire_layers

# Build a tree below the port and below each gate, which the builder moves to the
# middle of its registers.
estimate_parasitics -placement
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -distance_between_buffers $cts_buffer_distance -apply_ndr none

# Take out the builder's delay buffers, since it strings them in series to the
# latest branch (14 in front of the ungated registers in run lane-c4-route-d).
# Its -delay_buffer_derate of 0 still left all 254.
set block [ord::get_db_block]
set delay_buffers {}
foreach inst [$block getInsts] {
  if {[string match *delaybuf_* [$inst getName]]} { lappend delay_buffers [$inst getName] }
}
remove_clock_buffers $delay_buffers
puts "[llength $delay_buffers] delay buffers of the tree builder removed"
repair_clock_nets

# Split the tree's nets over the fanout limit, since its upper levels can branch
# to 16 loads under a clock gate (4 such pins failed sign-off in run lane-c4-route-c).
puts "[split_clock_fanout $cts_cluster_size $balance_buffer] buffers split clock nets over $cts_cluster_size loads"
report_area "clock tree built"

# Time the tree: port delays now count from the mean arrival at the port registers.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
free_test_controls
estimate_parasitics -placement

# Find each branch: the registers of the port or of a gate, driven by the root
# of their own tree (clkbuf_regs_* where the net also feeds gates) or by the
# gate. The memories keep the early clock of the builder's gate tree, which
# their read paths and their 0.94 ns hold time at the inputs need. Balanced
# through 14 buffers in series, one missed hold by 0.04 ns after the stage.
set branch_nets [list [[$block findBTerm clk] getNet]]
foreach inst [$block getInsts] {
  if {[string match *lgcp* [[$inst getMaster] getName]]} { lappend branch_nets [[$inst findITerm GCLK] getNet] }
}
set branches {}
foreach net $branch_nets {
  if {$net eq "NULL"} continue
  set registers {}
  set gated 0
  foreach iterm [clock_sinks $net] {
    set inst [$iterm getInst]
    if {[string match *lgcp* [[$inst getMaster] getName]]} {
      set gated 1
    } elseif {![[$inst getMaster] isBlock]} {
      lappend registers $iterm
    }
  }
  if {![llength $registers]} continue
  set driver ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$gated && ![$iterm isOutputSignal] && [string match *clkbuf_regs* [$inst getName]]} { set driver [list $inst A] }
    if {!$gated && [$iterm isOutputSignal]} { set driver [list $inst CLK] }
  }
  if {$driver eq ""} { error "[$net getName]: no driver of its own for [llength $registers] clock pins" }
  lassign $driver inst pin
  lappend branches [list [$inst getName] $pin $registers]
}

# Delay each branch at its own driver to the balance target, in passes, the
# first at a nominal delay for each buffer and the next at the one measured.
# A branch later than the target stays as it is.
set step $balance_step
set added [lrepeat [llength $branches] 0]
set balance_count 0
for {set pass 1} {$pass <= $balance_passes} {incr pass} {
  set means {}
  foreach branch $branches {
    lappend means [mean_latency [lindex $branch 2]]
  }
  if {$pass == 1} {
    set total 0.0
    set count 0
    foreach mean $means branch $branches {
      set total [expr {$total + $mean * [llength [lindex $branch 2]]}]
      incr count [llength [lindex $branch 2]]
    }
    set target [expr {$balance_target eq "latest" ? [tcl::mathfunc::max {*}$means] : $total / $count}]
  } else {
    set gained 0.0
    set count 0
    foreach mean $means before $previous number $last {
      if {$number} {
        set gained [expr {$gained + $mean - $before}]
        incr count $number
      }
    }
    set step [expr {$gained / $count}]
  }
  set previous $means
  set last {}
  foreach branch $branches mean $means total $added {
    lassign $branch name pin sinks
    set count [expr {int(floor(($target - $mean) / $step + 0.5))}]
    set count [expr {$target - $mean <= $balance_tolerance ? 0 : min($count, $balance_limit - $total)}]
    for {set index 0} {$index < $count} {incr index} {
      incr balance_count
      insert_buffer -buffer_cell $balance_buffer -load_pins [get_pins $name/$pin] \
        -buffer_name clock_balance_$balance_count -net_name clock_balance_net_$balance_count
      [[[$block findInst $name] findITerm $pin] getNet] setSigType CLOCK
    }
    lappend last [expr {max($count, 0)}]
  }
  set added [lmap total $added number $last {expr {$total + $number}}]
  set changed [tcl::mathop::+ {*}$last]
  puts [format "balance pass %d: target %.3f ns, %.3f ns a buffer, %d buffers added" $pass $target $step $changed]
  if {!$changed} break
  estimate_parasitics -placement
}
foreach branch $branches total $added {
  lassign $branch name pin sinks
  puts [format "%s: %d clock pins, mean arrival %.3f ns after %d buffers" $name [llength $sinks] \
    [mean_latency $sinks] $total]
}

# Hold every clock pin within the SDC's clock-path transition limit, which the
# timer applies to no pin (flow/scripts/post_place.tcl). Each context's clock
# gate, an sg13g2_slgcp_1, has some 600 um of wire to its branches' first
# buffers, the port's driving cell the wire to the root buffers, and two leaf
# buffers drive memories on both rows. The target leaves room for the routed wires.
set clock_slew_left [repair_clock_slew $clock_slew_target $cts_root_buffer $clock_slew_reach 4]
if {$clock_slew_left} {
  error "$clock_slew_left clock pins still over $clock_slew_target ns"
}

# Put every clock net above the leaf level on the double rule. Metal2 and Metal3
# are three times as wide, since the detailed router otherwise runs trunks along
# them between nearby pins. Rerouted on this rule, a third of the trunks of run
# lane-c4-route-c had 16% fewer such pieces over 2 um.
set tech [[ord::get_db] getTech]
set widths {}
set spacings {}
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  set layer [$tech findLayer $name]
  set scale [expr {$name in {Metal2 Metal3} ? 3.0 : 2.0}]
  lappend widths $name [expr {$scale * [$layer getWidth] / [$tech getDbUnitsPerMicron]}]
  lappend spacings $name [expr {2.0 * [$layer getSpacing] / [$tech getDbUnitsPerMicron]}]
}
create_ndr -name $clock_trunk_rule -width $widths -spacing $spacings
set trunks [clock_trunks]
foreach net $trunks {
  assign_ndr -ndr $clock_trunk_rule -net [$net getName]
}
puts "[llength $trunks] clock trunk nets on $clock_trunk_rule: widths $widths, spacings $spacings"

# Size the reset tree up, since the placer's repair built it from the smallest
# buffers and its recovery checks then fail by up to 0.6 ns.
set pending [list [[$block findBTerm rst_n] getNet]]
set resized 0
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isOutputSignal] || ![regexp {^sg13g2_buf_[0-9]+$} $master]} continue
    if {$master in {sg13g2_buf_1 sg13g2_buf_2}} {
      $inst swapMaster [[ord::get_db] findMaster $reset_buffer]
      incr resized
    }
    lappend pending [[$inst findITerm X] getNet]
  }
}
puts "$resized reset tree buffers sized to $reset_buffer"

detailed_placement
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Repair setup, then hold with its margin, and legalize.
report_area "before timing repair"
repair_timing -setup -repair_tns $setup_repair_share
report_area "after setup repair"
report_worst_slack -max

# Take out chains of rebuffer cells, which repair_timing can string along a side
# path. The list must not be empty: remove_buffers without names strips every buffer.
set chained {}
foreach inst [$block getInsts] {
  if {![string match *rebuffer* [$inst getName]]} continue
  set loads {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads [[$iterm getInst] getName] }
  }
  if {[llength $loads] == 1 && [string match *rebuffer* [lindex $loads 0]]} {
    lappend chained [$inst getName]
  }
}
puts "[llength $chained] rebuffer cells drive only another rebuffer cell"
if {[llength $chained]} {
  remove_buffers {*}$chained
  report_worst_slack -max
}
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
report_area "after hold repair"

# Repair slew again with a wide margin, since hold cells on clock gate enables gave
# 1.4 ns transitions and memory address nets lost 0.13 ns more once routed.
repair_design -slew_margin $late_slew_margin -cap_margin 10
report_area "after late design repair"
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
set over [clock_slew_over $clock_slew_target]
puts "[llength $over] clock pins over $clock_slew_target ns at the end of the stage"
foreach entry $over { puts [format "  %s %.3f ns" {*}$entry] }

save_stage $::env(OUTPUT)
