# Packed partition constraints that still take the sign-off helper
create_clock -name clk -period 8.695 [get_ports clk]
set SIGNOFF_CORNER slow_1p08V_125C
set SIGNOFF_ROLE slow
source [file join [file dirname [info script]] grade.tcl]
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 4.348 [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]
