source [file dirname [info script]]/../common/stage.tcl
source [file dirname [info script]]/../eco_common.tcl
source [file dirname [info script]]/lane_views.tcl
source [file dirname [info script]]/exceptions.tcl
source [file dirname [info script]]/spine.tcl
set start [clock milliseconds]

# Port budgets count from the built tree.
set ::clock_tree_built 1
open_stage 7_route
read_lane_timing_views
set_flow_exceptions

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
file delete [report_file 8_eco_drc.rpt]

# ROUTED TIMING
read_corner_parasitics eco_before
set slacks_before [corner_slacks]
set antennas_before [check_antennas -report_file [report_file 8_eco_antenna_before.rpt]]

set eco_setup_margin [env_margin ECO_SETUP_MARGIN 0.3]
set eco_hold_margin [env_margin ECO_HOLD_MARGIN 0.05]    ;# flat timing reads hold across the lane edge a few ps worse
set setup_short [expr {min([dict get $slacks_before setup slow], [dict get $slacks_before setup fast]) < $eco_setup_margin}]
set hold_short [expr {min([dict get $slacks_before hold slow], [dict get $slacks_before hold fast]) < $eco_hold_margin}]
set cells_before [cell_state]
set nets_before [net_state]
set unwired_before [unwired_nets]
set rerouted {}
set violations 0

# REPAIR
# The layout is opened only where a margin is missed or an antenna rule is
# broken, so that a clean database is saved exactly as it was read.
if {$setup_short || $hold_short || $antennas_before > 0} {
  remove_fillers
  set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
  set_global_routing_layer_adjustment Metal1 0.8
  set_global_routing_layer_adjustment Metal2 0.15
  set_global_routing_layer_adjustment Metal4 0.15
  global_route -start_incremental
  if {$setup_short} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  if {$hold_short} {
    repair_timing -hold -hold_margin $eco_hold_margin
  }
  if {$antennas_before > 0} {
    repair_antennas sg13g2_antennanp -ratio_margin 30 -diode_only
  }

  # PLACE AND REROUTE
  set changed_cells [changed_names $cells_before [cell_state]]
  if {[llength $changed_cells] > 0} {
    sort_into_spine
    place_changed $changed_cells
    destroy_wires [changed_names $nets_before [net_state]]
  }
  set rerouted [lmap name [unwired_nets] {expr {$name in $unwired_before ? [continue] : $name}}]
  global_route -end_incremental
  if {[llength $changed_cells] > 0 || [llength $rerouted] > 0} {
    detailed_route -output_drc [report_file 8_eco_drc.rpt] -verbose 1
    set violations [violation_count [report_file 8_eco_drc.rpt]]
  }

  # FILL
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
}

# CHECKS
set antennas_after [check_antennas -report_file [report_file 8_eco_antenna.rpt]]
set changes [list_changes [report_file 8_eco_changes.rpt] $cells_before [cell_state] $rerouted]
if {$violations > 0 || $antennas_after > 0} {
  utl::error FLW 80 "violations left after the ECO: $violations from the router, $antennas_after antenna"
}

# An unchanged layout keeps the route stage's violation report.
if {![file exists [report_file 8_eco_drc.rpt]]} {
  file copy [report_file 7_route_drc.rpt] [report_file 8_eco_drc.rpt]
}

save_stage 8_eco
write_verilog $::env(PNR_DIR)/8_eco.v

# TIMING
read_corner_parasitics 8_eco
set slacks_after [corner_slacks]
report_clock_skew -digits 3
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  > [report_file 8_eco_setup.rpt]
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
  > [report_file 8_eco_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file 8_eco_electrical.rpt]
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3

print_summary $changes $slacks_before $slacks_after $violations $antennas_before $antennas_after \
  [expr {([clock milliseconds] - $start) / 1000.0}]
