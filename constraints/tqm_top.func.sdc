# Monitor top, function mode

# clocks
create_clock -name clk -period 8.695 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]

# test controls
# Hold test_mode and scan_en low: the synchronizers drive the resets and every flop captures.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# Each partition drives scan_out through an AND with test_mode, which its
# timing view does not show. Hold the pins low here as the partition does.
set_case_analysis 0 [get_pins u_lane*/scan_out*]

source [file join [file dirname [info script]] grade.tcl]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.025 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# observed lanes, west
set_input_delay {*}$core -max 3.75 [get_ports obs*]
set_input_delay {*}$core -min 0.0 [get_ports obs*]

# reference lanes, east
set_input_delay {*}$core -max 3.3 [get_ports ref*]
set_input_delay {*}$core -min 0.0 [get_ports ref*]

# results and interrupt, south
set results [get_ports {res_* irq}]
set_output_delay {*}$core -max 4.2 $results
set_output_delay {*}$core -min 0.0 $results

# APB slave, south
set requests [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb -max 8.0 $requests
set_input_delay {*}$apb -min 0.0 $requests
set responses [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -max 8.0 $responses
set_output_delay {*}$apb -min 0.0 $responses

# scan, south
# The scan pins keep 20% of the cycle outside in function mode, which leaves
# the rest to the wires that carry them to and from the partitions.
# Chain 7 holds the APB slave's flops, so its pins count from pclk.
set scan_inputs {}
set scan_outputs {}
for {set chain 0} {$chain < 72} {incr chain} {
  if {$chain == 7} continue
  lappend scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 1.739 $scan_inputs
set_input_delay {*}$core -min 0.0 $scan_inputs
set_output_delay {*}$core -max 1.739 $scan_outputs
set_output_delay {*}$core -min 0.0 $scan_outputs
set_input_delay {*}$apb -max 4.0 [get_ports {scan_in[7]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb -max 4.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[7]}]

# resets
# Count the reset pins from the bare clock. Their bound below drops the
# capture clock's latency, so a reference pin would add the tree's latency to
# the launch alone.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock pclk 0.0 [get_ports presetn]
# rst_n and presetn are asserted at any time and released through their own
# synchronizers, so each gets a bound of one core cycle instead of a budget.
set_max_delay 8.695 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Leave out hold on the reset pins for the same reason: their edges have no clock.
set_false_path -hold -from [get_ports {rst_n presetn}]

# crossings between the APB slave and the core
# pclk and clk come from unrelated sources and meet only through synchronizers,
# so each direction is bounded by one core cycle instead of being timed.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Leave out hold between the unrelated clocks, where it has no meaning.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
