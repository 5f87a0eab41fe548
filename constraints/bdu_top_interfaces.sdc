# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
# Each port is driven by a repeater of the neighbour and sees 100 um of wire and the input
# of the neighbour's first repeater. Timing views are written without the drivers, because
# the model would otherwise count the clock driver into every arc.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.021 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# MAIN RESET
# rst_n is asynchronous and reaches only the clear pins of the two reset synchronizers, or
# every reset pin in test mode. Its input delay only gives the timer a start point, and the
# bound of one period of clk is what times it.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# Removal is not checked on an asynchronous input, whose release has no fixed phase.
set_false_path -hold -from [get_ports rst_n]

# INGRESS
set ingress [get_ports {in_valid in_pair in_data[*]}]
set_input_delay {*}$clk_outside -max 3.2 $ingress
set_input_delay {*}$clk_outside -min 0.0 $ingress

# EGRESS
set egress [get_ports {out_valid out_pair out_data[*]}]
set_output_delay {*}$clk_outside -max 4.0 $egress
set_output_delay {*}$clk_outside -min 0.0 $egress

# AHB-LITE
# hresetn is released in step with hclk by the system, so it is timed as a bus input.
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$hclk_outside -max 9.0 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0.0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 9.0 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0.0 $ahb_outputs

# CROSSINGS
# The bridge's request and acknowledge pass two-flop synchronizers, and its address, data
# and response are held until the other side has taken them. Each direction is bounded by
# one period of clk, which the synchronizer's second stage adds before the held words are read.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Hold between the two clocks has no meaning, since their edges have no fixed phase.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# SCAN
# Lane chains and the top's clk chain shift on clk, and chain 17 on hclk. The test ports
# sit on the south edge and take the ingress and egress budgets.
set hclk_scan_input [get_ports {scan_in[17]}]
set hclk_scan_output [get_ports {scan_out[17]}]
set clk_scan_inputs [delete_from_list [get_ports {scan_in[*]}] $hclk_scan_input]
set clk_scan_outputs [delete_from_list [get_ports {scan_out[*]}] $hclk_scan_output]
set_input_delay {*}$clk_outside -max 3.2 $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max 4.0 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_scan_outputs

set_input_delay {*}$hclk_outside -max 3.2 $hclk_scan_input
set_input_delay {*}$hclk_outside -min 0.0 $hclk_scan_input
set_output_delay {*}$hclk_outside -max 4.0 $hclk_scan_output
set_output_delay {*}$hclk_outside -min 0.0 $hclk_scan_output

# test_mode and scan_en reach registers of both clocks.
set test_inputs [get_ports {test_mode scan_en}]
set_input_delay {*}$clk_outside -max 3.2 $test_inputs
set_input_delay {*}$clk_outside -min 0.0 $test_inputs
set_input_delay {*}$hclk_outside -max 3.2 -add_delay $test_inputs
set_input_delay {*}$hclk_outside -min 0.0 -add_delay $test_inputs
