# Monitor top, scan capture

# clocks
# The tester pulses clk and pclk from one source in scan modes, so paths between them are timed.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]

# test controls
# Hold test_mode high and scan_en low: the raw resets reach the flops and every flop captures.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] grade.tcl]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.025 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# functional ports
# The tester drives every functional port at 40% of the scan period on its own clock.
set_input_delay {*}$core -max 16.0 [get_ports {obs* ref*}]
set_input_delay {*}$core -min 0.0 [get_ports {obs* ref*}]
set_output_delay {*}$core -max 16.0 [get_ports {res_* irq}]
set_output_delay {*}$core -min 0.0 [get_ports {res_* irq}]
set requests [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb -max 16.0 $requests
set_input_delay {*}$apb -min 0.0 $requests
set responses [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -max 16.0 $responses
set_output_delay {*}$apb -min 0.0 $responses

# scan, south
# Chain 7 holds the APB slave's flops, so its pins count from pclk.
set scan_inputs {}
set scan_outputs {}
for {set chain 0} {$chain < 72} {incr chain} {
  if {$chain == 7} continue
  lappend scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 16.0 $scan_inputs
set_input_delay {*}$core -min 0.0 $scan_inputs
set_output_delay {*}$core -max 16.0 $scan_outputs
set_output_delay {*}$core -min 0.0 $scan_outputs
set_input_delay {*}$apb -max 16.0 [get_ports {scan_in[7]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb -max 16.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[7]}]

# resets
# Count the reset pins from the bare clock. Their bound below drops the
# capture clock's latency, so a reference pin would add the tree's latency to
# the launch alone.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock pclk 0.0 [get_ports presetn]
# rst_n and presetn reach the flops raw in test mode and are asserted at any
# time, so each gets a bound of one functional core cycle instead of a budget.
set_max_delay 8.695 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Leave out hold on the reset pins for the same reason: their edges have no clock.
set_false_path -hold -from [get_ports {rst_n presetn}]

# crossings between the APB slave and the core
# The tester pulses clk and pclk in separate capture cycles, one domain per
# pattern, and the pattern generator masks what crosses between them. The
# crossings keep the bound of function mode, and hold between the clocks is
# left out, since nothing launched on one is captured on the other.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
