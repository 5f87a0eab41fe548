# FLOW EXCEPTIONS
# Sign-off holds scan_en by case analysis in both modes, so its path through
# the scan_out gates of the lanes and the top is never timed there. The flow
# reads the constraints with the test ports free, for hold repair of the
# shift paths, and would otherwise spend repair on this path.
#
# Sign-off also holds test_mode and scan_en by case analysis in both modes, at
# 0 in functional operation and at 1 while the chains shift at 40 ns, so it
# times no path from them at the functional period. The layout times them over
# five periods, which is within the shift clock's, and keeps hold at the same
# edge.
proc set_flow_exceptions {} {
  set_false_path -from [get_ports scan_en] -to [get_ports {scan_out[*]}]
  set_multicycle_path 5 -setup -from [get_ports {test_mode scan_en}]
  set_multicycle_path 4 -hold -from [get_ports {test_mode scan_en}]

  # The test ports are also timed against hclk, and the crossing bound from
  # hclk to clk would cut their five periods to one there, so the five
  # periods are kept on that side too.
  set_max_delay 36.0 -from [get_ports {test_mode scan_en}] -to [get_clocks clk]

  # Flat timing counts the port budgets from the mean clock arrival over every
  # register of the unit, the lanes' included, while the layout sees the lanes
  # as blocks and takes the mean over the top's own registers. The two means
  # differ by some tens of ps at the fast corner, and in release 4.0 this left
  # the one-stage unit's flat hold at +0.016 ns on scan_in[16]. The layout
  # therefore repairs hold at the clk inputs against a minimum delay 0.1 ns
  # lower than the budget's.
  set clk_inputs [get_ports {in_valid in_pair in_data[*] scan_in[*]}]
  set clk_inputs [delete_from_list $clk_inputs [get_ports {scan_in[17]}]]
  set_input_delay {*}[at_mean_arrival clk] -min -0.1 $clk_inputs
}
