# CLOCKS
# The 125 MHz grade of the same layout.
set clk_period 8.0
source [file join [file dirname [info script]] bdu_lane_func.sdc]
