# The release grade, under the configuration's own name.
design = "designs/bdu_top_s1.json"

# LANE
[[macro]]
name = "bdu_lane"
lef = "build/s1/bdu_lane/pnr/bdu_lane.lef"
gds = "build/s1/bdu_lane/pnr/final.gds"
lib = { slow = "build/s1/bdu_lane/pnr/bdu_lane_slow.lib", typical = "build/s1/bdu_lane/pnr/bdu_lane_typ.lib", fast = "build/s1/bdu_lane/pnr/bdu_lane_fast.lib" }
report = "build/s1/signoff/bdu_lane/report.json"  # the lane run of the same grade, whose power each copy counts

# MODES
[[mode]]
name = "func"
sdc = ["constraints/bdu_top_func.sdc"]
vars = { HOLD_TEST_PORTS = "1" }

[[mode]]
name = "shift"
sdc = ["constraints/bdu_top_shift.sdc"]

[power]
workload = "+test=workload +period_ns=7.2"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
