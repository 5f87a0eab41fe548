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
  # hclk to clk would cut their five periods to one there. The one-stage unit,
  # whose lanes take scan_en 0.45 ns later, keeps the five periods on that
  # side too. The two-stage unit's layout of release 3.0 was made without this
  # line, and meets the single period.
  if {[info exists ::env(STAGES)] && $::env(STAGES) == 1} {
    set_max_delay 36.0 -from [get_ports {test_mode scan_en}] -to [get_clocks clk]
  }
}
