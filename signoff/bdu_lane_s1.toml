include = ["signoff/bdu_lane_s1.limits.toml", "signoff/bdu_lane_s1.grade-$grade.toml"]

# SPEED GRADE
# The release grade runs clk at 7.2 ns; -D grade=8.0ns times the same layout at 125 MHz.
[vars]
grade = "7.2ns"

[files]
synth = "build/s1/bdu_lane/synth/bdu_lane.v"
def = "build/s1/bdu_lane/pnr/final.def"
gds = "build/s1/bdu_lane/pnr/final.gds"

# PORT BUDGETS
# Derived from the top floorplan in doc/constraints.rst.
[[timing.port]]
name = "*"
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
driver = "sg13g2_buf_4"
load_ff = 21

[[timing.port]]
name = ["test_mode", "scan_en", "scan_in*"]
input_ns = [0.0, 4.8]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 5.6]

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

[decks]
extra_rules = true                      # the kit's extra DRC rules, which a release of over 10,000 cells leaves out

# OUTLINE
# The one-stage lane's outline of release 4.0, 1,106.40 x 895.86 um, frozen.
[[goal]]
figure = "die_area_um2"
max = 991180
