source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../common/stage.tcl
source [file dirname [info script]]/../eco_common.tcl
set start [clock milliseconds]
set ::clock_tree_built 1
open_stage 9_route
set_dont_use $dont_use_cells
file delete [report_file eco_drc.rpt]

# ROUTED TIMING
read_corner_parasitics eco_before
set slacks_before [corner_slacks]
set antennas_before [check_antennas -report_file [report_file eco_antenna_before.rpt]]

set eco_setup_margin [env_margin ECO_SETUP_MARGIN $eco_setup_margin]
set eco_hold_margin [env_margin ECO_HOLD_MARGIN $eco_hold_margin]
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
  set_routing_layers -signal $signal_layers
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  if {$setup_short} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  if {$hold_short} {
    repair_timing -hold -hold_margin $eco_hold_margin
  }
  if {$antennas_before > 0} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
  }

  # PLACE AND REROUTE
  set changed_cells [changed_names $cells_before [cell_state]]
  if {[llength $changed_cells] > 0} {
    place_changed $changed_cells
    destroy_wires [changed_names $nets_before [net_state]]
  }
  set rerouted [lmap name [unwired_nets] {expr {$name in $unwired_before ? [continue] : $name}}]
  global_route -end_incremental
  if {[llength $changed_cells] > 0 || [llength $rerouted] > 0} {
    detailed_route -output_drc [report_file eco_drc.rpt] \
      -bottom_routing_layer [lindex [split $signal_layers -] 0] \
      -top_routing_layer [lindex [split $signal_layers -] 1] \
      -verbose 1
    set violations [violation_count [report_file eco_drc.rpt]]
  }

  # FILL
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
}

# CHECKS
set antennas_after [check_antennas -report_file [report_file eco_antenna.rpt]]
set changes [list_changes [report_file eco_changes.rpt] $cells_before [cell_state] $rerouted]
if {$violations > 0 || $antennas_after > 0} {
  error "violations left after the ECO: $violations from the router, $antennas_after antenna"
}

# An unchanged layout keeps the route stage's violation report.
if {![file exists [report_file eco_drc.rpt]]} {
  file copy [report_file route_drc.rpt] [report_file eco_drc.rpt]
}

save_stage 10_eco

# TIMING
read_corner_parasitics eco_after
set slacks_after [corner_slacks]
set path_format {-fields {slew capacitance fanout} -digits 3}
report_checks -path_delay max -scenes slow -group_path_count $report_path_count {*}$path_format \
  > [report_file eco_setup.rpt]
report_checks -path_delay min -scenes fast -group_path_count $report_path_count {*}$path_format \
  > [report_file eco_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file eco_drv.rpt]
report_design_area

print_summary $changes $slacks_before $slacks_after $violations $antennas_before $antennas_after \
  [expr {([clock milliseconds] - $start) / 1000.0}]
