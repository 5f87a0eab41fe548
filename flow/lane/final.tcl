source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../common/stage.tcl
source [file dirname [info script]]/../common/clock.tcl
set ::clock_tree_built 1
open_stage $::env(STAGE)

# OUTPUTS
# Written before extraction, which drops the router's patches.
write_db $::env(PNR_DIR)/final.odb
write_def $::env(PNR_DIR)/final.def
write_verilog $::env(PNR_DIR)/final.v

# TIMING
file delete [report_file final_table_reads.rpt]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(PNR_DIR)/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner [scaled_spef $::env(PNR_DIR)/final.spef $corner]
}
set banks [get_cells -filter "ref_name == $inverse_table_master"]
lassign [report_lane_clock $banks [report_file final_clock_tree.rpt]] insertion skew bank_skew bank_lead
puts [format "tree: insertion %.3f ns, skew %.3f ns, bank %+.3f ns, lead %.3f ns" $insertion $skew $bank_skew $bank_lead]
lassign [report_bank_paths $banks [report_file final_bank_paths.rpt]] read_setup input_setup input_hold read_hold
puts [format "banks: read setup %+.3f ns, input setup %+.3f ns, input hold %+.3f ns, read hold %+.3f ns" \
  $read_setup $input_setup $input_hold $read_hold]
set path_format {-fields {slew capacitance fanout} -digits 3}
report_checks -path_delay max -group_path_count $report_path_count {*}$path_format > [report_file final_setup.rpt]
report_checks -path_delay min -group_path_count $report_path_count {*}$path_format > [report_file final_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file final_drv.rpt]
foreach bank $banks {
  set outputs [get_pins -of_objects $bank -filter "direction == output"]
  report_checks -through $outputs -path_delay max {*}$path_format >> [report_file final_table_reads.rpt]
}
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_design_area
