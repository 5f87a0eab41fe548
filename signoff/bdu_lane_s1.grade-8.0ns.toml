# The 125 MHz grade runs under a name of its own, so that its figures are
# recorded apart from the release grade's. Its design description is the
# committed one with clk and the workload at 8.0 ns, written by
# flow/grade_design.py before the run (make grade-8.0ns).
name = "bdu_lane_s1-8.0ns"
design = "build/s1/designs/bdu_lane_s1_8.0ns.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/bdu_lane_func_8.0ns.sdc"]
vars = { HOLD_TEST_PORTS = "1" }

[[mode]]
name = "shift"
sdc = ["constraints/bdu_lane_shift.sdc"]

[power]
workload = "+test=workload +period_ns=8.0"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
