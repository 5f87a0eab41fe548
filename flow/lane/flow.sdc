# SCAN OUTPUT GATES
# scan_en reaches scan_out only through the gates that hold the outputs low in
# functional operation. That path counts in shift mode alone, which sign-off
# times at 40 ns with its own constraints, so the layout's timing at the
# functional period, which leaves scan_en free, does not time it.
set_false_path -from [get_ports scan_en] -to [get_ports {scan_out[*]}]

# TEST PORTS
# Sign-off holds test_mode and scan_en by case analysis in both modes, at 0 in
# functional operation and at 1 while the chains shift at 40 ns, so it times
# no path from them at the functional period. The layout times them over five
# periods, which is within the shift clock's, and keeps hold at the same edge.
set_multicycle_path 5 -setup -from [get_ports {test_mode scan_en}]
set_multicycle_path 4 -hold -from [get_ports {test_mode scan_en}]
