# Lane constraints with the clock alone, leaving every port untimed
create_clock -name clk -period 8.695 [get_ports clk]
set_case_analysis 0 [get_ports test_mode]
