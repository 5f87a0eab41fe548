# Revision 2 of the top, laid into the released 1.0 routed top by a
# metal-only change (runs/eco1.rst). The limits are the top's own.
include = "signoff/bdu_top.limits.toml"
design = "designs/bdu_top_rev2.json"

[files]
synth = "build/rev2/synth/bdu_top.v"
def = "build/rev2/pnr/final.def"
gds = "build/rev2/pnr/final.gds"

# METAL-ONLY CHANGE
# Against the released routed top: ports, placement, clock tree and every
# base layer stay as they were; only the metal and via layers may change.
[frozen]
start = "build/bdu_top/pnr/final.def"
keep = ["ports", "placement", "clock_tree", "base_layers", "pins", "outline"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# PORT BUDGETS
# Ports that the specification leaves open (fabric reset, test ports, and every port in shift
# mode) take the ingress and egress budgets or tighter.
[[timing.port]]
name = "*"
input_ns = [0.0, 3.2]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 21

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "bdu_lane"
lef = "build/bdu_lane/pnr/bdu_lane.lef"
gds = "build/bdu_lane/pnr/final.gds"
lib = { slow = "build/bdu_lane/pnr/bdu_lane_slow.lib", typical = "build/bdu_lane/pnr/bdu_lane_typ.lib", fast = "build/bdu_lane/pnr/bdu_lane_fast.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["constraints/bdu_top_func.sdc"]
vars = { HOLD_TEST_PORTS = "1" }

[[mode]]
name = "shift"
sdc = ["constraints/bdu_top_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched after the floorplan, and scan_out is tied low in the RTL"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request_q", "u_registers.acknowledge_q"]
reason = "request and acknowledge of the four-phase bridge, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.bridge_addr_q", "u_ahb_slave.bridge_write_q", "u_ahb_slave.bridge_wdata_q"]
reason = "held while the request is high and captured only after the synchronized request has risen"

[[crossing]]
scheme = "qualified"
from = ["u_registers.response_data_q", "u_registers.response_error_q"]
reason = "loaded while the acknowledge is low and sampled only after the synchronized acknowledge has risen"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "outside pin, caught by the two reset synchronizers of clk and hclk"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, and rst_n is held inactive while the chains shift"

[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave treats NONSEQ and SEQ transfers alike, so only htrans[1] is read"
