source [file dirname [info script]]/../common/stage.tcl

# One corner a session, because a view written with several corners loaded
# takes the slow clock-to-output into the others.
set corner $::env(CORNER)
set ::clock_tree_built 1
read_db $::env(PNR_DIR)/$::env(STAGE).odb
read_timing_views $corner
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

read_spef [scaled_spef $::env(PNR_DIR)/$::env(STAGE).spef $corner]
write_timing_model -scene $corner -library_name bdu_lane_$corner $::env(PNR_DIR)/bdu_lane_$corner.lib
