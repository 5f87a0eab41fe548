source [file dirname [info script]]/common/stage.tcl

# STAGE
# LEVEL is lane or top. The constraints are read as the flow reads them, and
# with HOLD_TEST_PORTS set as the functional sign-off reads them.
set level $::env(LEVEL)
if {$level eq "lane"} {
  source [file dirname [info script]]/lane/settings.tcl
} else {
  source [file dirname [info script]]/top/lane_views.tcl
  source [file dirname [info script]]/top/exceptions.tcl
}
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_physical_views
open_stage $::env(STAGE)
if {$level eq "top"} {
  read_lane_timing_views
  set_flow_exceptions
}

# PARASITICS
# The database keeps no route guides, so every stage is estimated from placement.
estimate_parasitics -placement

# ENDPOINTS
proc pin_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  return [get_property [get_property $pin instance] ref_name]
}

set channel [open $::env(OUT) w]
puts $channel "slack\tclocks\tstart\tstart_cell\tend\tend_cell"
set count 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max $::env(SLACK_MAX) -sort_by_slack] {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set clocks "[get_full_name [get_property $path_end startpoint_clock]]>[get_full_name [get_property $path_end endpoint_clock]]"
  puts $channel [join [list [format %.3f [get_property $path_end slack]] $clocks \
    [get_full_name $start] [pin_kind $start] [get_full_name $end] [pin_kind $end]] \t]
  incr count
}
# The count closes the file, so that a cut-off listing is seen as one.
puts $channel "end\t$count"
close $channel
report_worst_slack -max
report_tns
