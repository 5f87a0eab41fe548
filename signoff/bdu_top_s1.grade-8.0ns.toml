# The 125 MHz grade runs under a name of its own, so that its figures are
# recorded apart from the release grade's. Its design description is the
# committed one with clk and the workload at 8.0 ns, written by
# flow/grade_design.py before the run (make grade-8.0ns).
name = "bdu_top_s1-8.0ns"
design = "build/s1/designs/bdu_top_s1_8.0ns.json"

# LANE
[[macro]]
name = "bdu_lane"
lef = "build/s1/bdu_lane/pnr/bdu_lane.lef"
gds = "build/s1/bdu_lane/pnr/final.gds"
lib = { slow = "build/s1/bdu_lane/pnr/bdu_lane_slow.lib", typical = "build/s1/bdu_lane/pnr/bdu_lane_typ.lib", fast = "build/s1/bdu_lane/pnr/bdu_lane_fast.lib" }
report = "build/s1/signoff_8.0ns/bdu_lane/report.json"  # the lane run of the same grade, whose power each copy counts

# MODES
[[mode]]
name = "func"
sdc = ["constraints/bdu_top_func_8.0ns.sdc"]
vars = { HOLD_TEST_PORTS = "1" }

[[mode]]
name = "shift"
sdc = ["constraints/bdu_top_shift.sdc"]

[power]
workload = "+test=workload +period_ns=8.0"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[[goal]]
figure = "power_mw"
max = 240.0                         # release 2.0: the unit on the workload at the typical corner, lanes included
