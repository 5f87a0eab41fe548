include = ["signoff/bdu_top_s1.limits.toml", "signoff/bdu_top_s1.grade-$grade.toml"]

# SPEED GRADE
# The release grade runs clk at 7.2 ns; -D grade=8.0ns times the same layout at 125 MHz.
[vars]
grade = "7.2ns"

[files]
synth = "build/s1/bdu_top/synth/bdu_top.v"
def = "build/s1/bdu_top/pnr/final.def"
gds = "build/s1/bdu_top/pnr/final.gds"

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

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave treats NONSEQ and SEQ transfers alike, so only htrans[1] is read"

# OUTLINE
# The one-stage unit's outline of release 4.0, 2,434.56 x 1,825.74 um, frozen.
[[goal]]
figure = "die_area_um2"
max = 4444875
