# CLOCKS
# The bounds of one functional period take the release grade's, which also covers
# the 125 MHz grade.
set clk_period 7.2
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.24 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# TEST PORTS
# Test mode bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Scan enable selects the chains and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] bdu_lane_interfaces.sdc]

# MAIN RESET
# In test mode rst_n comes straight from the top's pin and bypasses every synchronizer,
# so it is an asynchronous input here. Its input delay only gives the timer a start point,
# and the bound of one functional period is what times it.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# Removal is not checked on an asynchronous input, whose release has no fixed phase.
set_false_path -hold -from [get_ports rst_n]
