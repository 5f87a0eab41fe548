source [file dirname [info script]]/../common/stage.tcl
source [file dirname [info script]]/../eco_common.tcl
source [file dirname [info script]]/lane_views.tcl
source [file dirname [info script]]/exceptions.tcl
source [file dirname [info script]]/eco1_query.tcl
set start [clock milliseconds]

# RELEASED LAYOUT
set ::clock_tree_built 1
open_stage 8_release
read_lane_timing_views
set_flow_exceptions
read_cell_functions
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

read_corner_parasitics 9_eco1_before
set slacks_before [corner_slacks]
set cells_before [cell_state]
set nets_before [net_state]
set unwired_before [unwired_nets]
set antennas_before [check_antennas -report_file [report_file 9_eco1_antenna_before.rpt]]
set spare_groups_used {}
set spare_cells_used {}
set spare_places {}

set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal1 0.8
set_global_routing_layer_adjustment Metal2 0.15
set_global_routing_layer_adjustment Metal4 0.15
global_route -start_incremental

# RANGE FLAG ON NEGATIVE LENGTHS
# Each slot's flag flop takes the OR of its own next state and those of the
# two sign flops of its lengths. Both slots take the group nearest to their
# flags: slot 0 as NAND2(NOR2(water, bone), INV(flag)), slot 1 with the
# AND-OR, both AND inputs on the water sign, as OR2(water, bone), and the
# mux, selected by the flag, passing the flag itself when it is high.
set flags {}
set nexts {}
foreach slot {0 1} {
  set base [expr {34 * $slot}]
  set flag [register_cell "u_egress.out_data_q\[[expr {$base + 33}]\]"]
  lappend flags $flag
  dict set nexts $slot flag [pin_net $flag D]
  dict set nexts $slot water [pin_net [register_cell "u_egress.out_data_q\[[expr {$base + 15}]\]"] D]
  dict set nexts $slot bone [pin_net [register_cell "u_egress.out_data_q\[[expr {$base + 31}]\]"] D]
}
lassign [cell_centre [lindex $flags 0]] x0 y0
lassign [cell_centre [lindex $flags 1]] x1 y1
set group [nearest_spare_group [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
foreach flag $flags {
  lappend spare_places "range flag" $group [$flag getName]
}

set signs [take_spare $group sg13g2_nor2_2]
set invert [take_spare $group sg13g2_inv_2]
set merge [take_spare $group sg13g2_nand2_2]
set signs_net [new_net eco1_range0_signs_n]
set flag_n_net [new_net eco1_range0_flag_n]
set merged_net [new_net eco1_range0_flag]
connect_pins $signs A [dict get $nexts 0 water] B [dict get $nexts 0 bone] Y $signs_net
connect_pins $invert A [dict get $nexts 0 flag] Y $flag_n_net
connect_pins $merge A $signs_net B $flag_n_net Y $merged_net
connect_pins [lindex $flags 0] D $merged_net

set signs [take_spare $group sg13g2_a21o_2]
set merge [take_spare $group sg13g2_mux2_2]
set signs_net [new_net eco1_range1_signs]
set merged_net [new_net eco1_range1_flag]
connect_pins $signs A1 [dict get $nexts 1 water] A2 [dict get $nexts 1 water] \
  B1 [dict get $nexts 1 bone] X $signs_net
connect_pins $merge S [dict get $nexts 1 flag] A0 $signs_net A1 [dict get $nexts 1 flag] X $merged_net
connect_pins [lindex $flags 1] D $merged_net

# REVISION ID
# The response register loads the ID when it takes a register read at index
# 0, and the ID's two low bits change from 01 to 10. The load enable is found
# in bit 0's fan-in by its function: state EXECUTE and no table access
# starting.
set bit0 [register_cell "u_registers.response_data_q\[0\]"]
set bit1 [register_cell "u_registers.response_data_q\[1\]"]
set load [find_net_by_function $bit0 D {
  state0 u_registers.state[0]
  state1 u_registers.state[1]
  run u_registers.run_q
  idle u_registers.idle_q
  table u_registers.addr_q[14]
} {$state0 && !$state1 && !($table && !$run && $idle)}]
utl::info FLW 97 "response load enable: [$load getName]"
set address {}
foreach index {0 1 2} {
  lappend address [pin_net [register_cell "u_registers.addr_q\[$index\]"] Q]
}
set bit0_next [pin_net $bit0 D]
set bit1_next [pin_net $bit1 D]

lassign [cell_centre $bit0] x0 y0
lassign [cell_centre $bit1] x1 y1
set group [nearest_spare_group [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
lappend spare_places "ID, index 0 select and bit 0" $group [$bit0 getName]
set low_index [take_spare $group sg13g2_nor2_2]
set high_index [take_spare $group sg13g2_inv_2]
set select [take_spare $group sg13g2_a21o_2]
set id_load [take_spare $group sg13g2_nand2_2]
set clear [take_spare $group sg13g2_mux2_2]
set bit1_invert [take_spare $group sg13g2_inv_2]

set low_index_net [new_net eco1_id_index_low]
set high_index_net [new_net eco1_id_index_high_n]
set select_net [new_net eco1_id_select]
set id_load_net [new_net eco1_id_load_n]
set bit0_net [new_net eco1_id_bit0]
set bit1_n_net [new_net eco1_id_bit1_n]
set bit1_net [new_net eco1_id_bit1]
connect_pins $low_index A [lindex $address 0] B [lindex $address 1] Y $low_index_net
connect_pins $high_index A [lindex $address 2] Y $high_index_net
connect_pins $select A1 $load A2 $low_index_net X $select_net
connect_pins $id_load A $select_net B $high_index_net Y $id_load_net

# Bit 0 is cleared while the ID loads. The mux passes the next state while
# the select is high and the group's tie low otherwise.
connect_pins $clear S $id_load_net A1 $bit0_next X $bit0_net
connect_pins $bit0 D $bit0_net
connect_pins $bit1_invert A $bit1_next Y $bit1_n_net

# Bit 1 is set while the ID loads, by a NAND2 of the next group.
set group [nearest_spare_group $x1 $y1]
lappend spare_places "ID bit 1" $group [$bit1 getName]
set set_bit [take_spare $group sg13g2_nand2_2]
connect_pins $set_bit A $bit1_n_net B $id_load_net Y $bit1_net
connect_pins $bit1 D $bit1_net

# REROUTE
# Only the nets whose pins changed lose their wires. Cells, fill and every
# other wire stay as they were.
set touched [changed_names $nets_before [net_state]]
destroy_wires $touched
set rerouted [lmap name [unwired_nets] {expr {$name in $unwired_before ? [continue] : $name}}]
global_route -end_incremental
detailed_route -output_drc [report_file 9_eco1_drc.rpt] -verbose 1
set violations [violation_count [report_file 9_eco1_drc.rpt]]

# CHECKS
set antennas [check_antennas -report_file [report_file 9_eco1_antenna.rpt]]
set changes [list_changes [report_file 9_eco1_changes.rpt] $cells_before [cell_state] $rerouted]
dict with changes {
  if {$added + $resized + $moved + $removed > 0} {
    utl::error FLW 98 "the change is not metal-only: $added added, $resized resized, $moved moved, $removed removed"
  }
}
if {$violations > 0 || $antennas > 0} {
  utl::error FLW 99 "violations left after the ECO: $violations from the router, $antennas antenna"
}

save_stage 9_eco1
write_verilog $::env(PNR_DIR)/9_eco1.v

# SPARES USED AND LEFT
set channel [open [report_file 9_eco1_spares.rpt] w]
foreach {use group register} $spare_places {
  lassign [dict get [spare_groups] $group place] gx gy
  lassign [cell_centre [$block findInst $register]] rx ry
  puts $channel [format "group %s for %s, %.1f um from %s" $group $use \
    [expr {hypot($gx - $rx, $gy - $ry) / double($dbu)}] $register]
}
foreach name [lsort -dictionary $spare_cells_used] {
  puts $channel "used $name"
}
set spare_total 0
dict for {group entry} [spare_groups] {
  incr spare_total [llength [dict get $entry cells]]
}
puts $channel [format "spares: %d of %d cells used, in %d of %d groups; %d cells left" \
  [llength $spare_cells_used] $spare_total [llength $spare_groups_used] [dict size [spare_groups]] \
  [expr {$spare_total - [llength $spare_cells_used]}]]
close $channel

# TIMING
read_corner_parasitics 9_eco1
set slacks_after [corner_slacks]
report_clock_skew -digits 3
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  > [report_file 9_eco1_setup.rpt]
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
  > [report_file 9_eco1_hold.rpt]
set channel [open [report_file 9_eco1_changed_paths.rpt] w]
foreach name [lsort $spare_cells_used] {
  foreach {delay corner} {max slow min fast} {
    set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set path [lindex [find_timing_paths -through $output -path_delay $delay -scenes $corner] 0]
    puts $channel [format "%s %s %s slack %.3f ns" $name $delay $corner [get_property $path slack]]
  }
}
close $channel
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file 9_eco1_electrical.rpt]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

print_summary $changes $slacks_before $slacks_after $violations $antennas_before $antennas \
  [expr {([clock milliseconds] - $start) / 1000.0}]
