# CLOCKS
# The bounds of one functional period take the release grade's, which also covers
# the 125 MHz grade.
set clk_period 7.2
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.24 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 0.40 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# TEST PORTS
# Test mode bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Scan enable selects the chains and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] bdu_top_interfaces.sdc]
