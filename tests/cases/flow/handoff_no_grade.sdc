# Packed partition constraints in a folder without their grade set-up
create_clock -name clk -period 8.695 [get_ports clk]
set SIGNOFF_CORNER slow_1p08V_125C
set SIGNOFF_ROLE slow
source [file join [file dirname [info script]] grade.tcl]
set_input_delay -clock clk -max 4.348 [get_ports rst_n]
set_input_delay -clock clk -min 0.0 [get_ports rst_n]
