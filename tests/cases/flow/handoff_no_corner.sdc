# Packed partition constraints that leave their corner to the environment
create_clock -name clk -period 8.695 [get_ports clk]
source [file join [file dirname [info script]] grade.tcl]
set_input_delay -clock clk -max 4.348 [get_ports rst_n]
set_input_delay -clock clk -min 0.0 [get_ports rst_n]
