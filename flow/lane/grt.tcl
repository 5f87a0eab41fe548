source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../common/stage.tcl
source [file dirname [info script]]/../common/clock.tcl
set ::clock_tree_built 1
open_stage 7_cts

# LAYERS
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ROUTE
# The router reports overflow without stopping, so its congestion report is
# read back and any entry fails the stage.
set congestion_report [report_file congestion.rpt]
file delete $congestion_report
global_route -congestion_report_file $congestion_report -verbose
if {[file exists $congestion_report]} {
  set channel [open $congestion_report]
  set overflow [regexp -all {violation type} [read $channel]]
  close $channel
  if {$overflow > 0} {
    error "global route: $overflow congested gcell edges, see $congestion_report"
  }
}

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas -report_file [report_file grt_antenna.rpt]

# TIMING
estimate_parasitics -global_routing
set banks [get_cells -filter "ref_name == $inverse_table_master"]
lassign [report_lane_clock $banks [report_file grt_clock_tree.rpt]] insertion skew bank_skew bank_lead
puts [format "tree: insertion %.3f ns, skew %.3f ns, bank %+.3f ns, lead %.3f ns" $insertion $skew $bank_skew $bank_lead]
lassign [report_bank_paths $banks [report_file grt_bank_paths.rpt]] read_setup input_setup input_hold read_hold
puts [format "banks: read setup %+.3f ns, input setup %+.3f ns, input hold %+.3f ns, read hold %+.3f ns" \
  $read_setup $input_setup $input_hold $read_hold]
set path_format {-fields {slew capacitance fanout} -digits 3}
report_checks -path_delay max -group_path_count $report_path_count {*}$path_format > [report_file grt_setup.rpt]
report_checks -path_delay min -group_path_count $report_path_count {*}$path_format > [report_file grt_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file grt_drv.rpt]
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_design_area

save_stage 8_grt
