# The release grade, under the configuration's own name.
design = "designs/bdu_lane_s1.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/bdu_lane_func.sdc"]
vars = { HOLD_TEST_PORTS = "1" }

[[mode]]
name = "shift"
sdc = ["constraints/bdu_lane_shift.sdc"]

[power]
workload = "+test=workload +period_ns=7.2"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
