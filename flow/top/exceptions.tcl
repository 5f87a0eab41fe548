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
}
