# CLOCKS
# The release grade runs clk at 7.2 ns. The 125 MHz grade sets clk_period to 8.0
# before it reads this file.
if {![info exists clk_period]} {
  set clk_period 7.2
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.24 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.40 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# TEST PORTS
# The flow reads this file with test_mode and scan_en free, so that its hold repair also
# sees the shift paths. Analysis of the functional mode alone sets HOLD_TEST_PORTS.
if {[info exists ::env(HOLD_TEST_PORTS)]} {
  # Functional operation keeps the reset synchronizers in the path.
  set_case_analysis 0 [get_ports test_mode]
  # Functional operation leaves the chains and clock gates to the logic.
  set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] bdu_top_interfaces.sdc]
