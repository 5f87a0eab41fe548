source [file dirname [info script]]/../common/stage.tcl
source [file dirname [info script]]/lane_views.tcl
source [file dirname [info script]]/exceptions.tcl
source [file dirname [info script]]/spine.tcl
source [file dirname [info script]]/../common/spares.tcl

open_stage 4_place
read_lane_timing_views
set_flow_exceptions

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [um [expr {$x / [llength $iterms]}]] [um [expr {$y / [llength $iterms]}]]]
}

proc buffer_output_net {buffer} {
  return [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]]
}

# LANE CLOCK PINS
set lane_pins {}
set north_pins {}
set south_pins {}
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend lane_pins $pin
  lassign [centre [list $pin]] x y
  if {$y > [um [$die yMax]] / 2} {
    lappend north_pins $pin
  } else {
    lappend south_pins $pin
  }
}
lassign [centre $lane_pins] centre_x centre_y
set north_y [lindex [centre $north_pins] 1]
set south_y [lindex [centre $south_pins] 1]
utl::info FLW 50 [format "clock centre %.2f %.2f um, branches at %.2f and %.2f um" $centre_x $centre_y $north_y $south_y]

proc pin_objects {iterms} {
  return [get_pins [lmap iterm $iterms {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
}

# TOP BRANCHES
# The clock is split at the die centre into a north and a south branch, each
# ending on a buffer midway between the two lanes of its half, and a spine
# branch that feeds the tree of the top's own flops.
set north [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [pin_objects $north_pins] \
  -location [list $centre_x $north_y] -buffer_name clock_north -net_name clock_north]
set south [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [pin_objects $south_pins] \
  -location [list $centre_x $south_y] -buffer_name clock_south -net_name clock_south]

set flop_pins [lmap pin [all_registers -clock [get_clocks clk] -clock_pins] {get_full_name $pin}]
set flop_pins [get_pins [lsearch -all -inline -not -glob $flop_pins u_lane*]]
set spine [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $flop_pins \
  -location [list $centre_x $centre_y] -buffer_name clock_spine -net_name clock_spine]

set branch_inputs [get_pins [lmap buffer [list $north $south $spine] {string cat [get_full_name $buffer] /A}]]
set centre_buffer [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $branch_inputs \
  -location [list $centre_x $centre_y] -buffer_name clock_centre -net_name clock_centre]

# TRUNK
# Buffers stand every 240 um up the middle of the spine from the clock port
# to the centre.
set trunk_step 240.0
set port_y [lindex [centre [list [$block findBTerm clk]]] 1]
set trunk [list $centre_buffer]
set load $centre_buffer
for {set y [expr {$centre_y - $trunk_step}]} {$y > $port_y} {set y [expr {$y - $trunk_step}]} {
  set load [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins [get_full_name $load]/A] \
    -location [list $centre_x [expr {max($y, $port_y + 10.0)}]] -buffer_name clock_trunk -net_name clock_trunk]
  lappend trunk $load
}
utl::info FLW 51 "clock trunk of [llength $trunk] buffers"
sort_into_spine
detailed_placement

# TREES
# The top's flops get their tree below the spine buffer, and hclk its own.
clock_tree_synthesis -clk_nets [list [buffer_output_net $spine] hclk] \
  -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_size 8
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# BALANCE TO THE LANES
# The lanes' flops sit a lane's own latency behind their clock pins, and
# their SRAM clock pins are earlier by design. The top's latest flop is
# brought to the lanes' latest flop by delay cells ahead of the spine
# buffer, so that the top's flops fall within the lanes' spread. Both sides
# are late arrivals with the late derate, as the lane's view states its
# paths. Each round tries every delay cell and keeps the one that brings
# the two nearest, until none brings them nearer.
proc latest_arrival {pins corner} {
  set latest ""
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {[regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
      if {$latest eq "" || $late > $latest} {
        set latest $late
      }
    }
  }
  if {$latest eq ""} {
    utl::error FLW 52 "no clock arrival at [llength $pins] pins"
  }
  return $latest
}

proc balance_gap {} {
  set lane_pins [get_pins u_lane*/clk]
  set flop_pins [lmap pin [all_registers -clock [get_clocks clk] -clock_pins] {get_full_name $pin}]
  set flop_pins [lsearch -all -inline -not -glob $flop_pins u_lane*]
  set lane_arrival [expr {[latest_arrival $lane_pins slow] + [lane_clock_latency slow]}]
  set flop_arrival [latest_arrival [get_pins $flop_pins] slow]
  return [list [expr {$lane_arrival - $flop_arrival}] $lane_arrival $flop_arrival]
}

proc add_delay {cell} {
  set head [get_pins [get_full_name $::spine]/A]
  set delay [insert_buffer -buffer_cell $cell -load_pins $head \
    -location [list $::centre_x $::centre_y] -buffer_name clock_delay -net_name clock_delay]
  estimate_parasitics -placement
  return $delay
}

# The cell's input net goes back onto the spine buffer.
proc remove_delay {delay} {
  set block [ord::get_db_block]
  set input_net [$block findNet [get_full_name [get_nets -of_objects [get_pins [get_full_name $delay]/A]]]]
  set odb_delay [$block findInst [get_full_name $delay]]
  set output_net [[$odb_delay findITerm X] getNet]
  set spine_input [[$block findInst [get_full_name $::spine]] findITerm A]
  $spine_input disconnect
  odb::dbInst_destroy $odb_delay
  $spine_input connect $input_net
  odb::dbNet_destroy $output_net
  estimate_parasitics -placement
}

lassign [balance_gap] gap lane_arrival flop_arrival
utl::info FLW 53 [format "latest lane flop %.3f ns, latest top flop %.3f ns, gap %.3f ns at the slow corner" \
  $lane_arrival $flop_arrival $gap]
set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
while {$gap > 0.02} {
  set best {}
  foreach cell $delay_cells {
    set delay [add_delay $cell]
    set trial [lindex [balance_gap] 0]
    remove_delay $delay
    if {$best eq "" || abs($trial) < abs([lindex $best 1])} {
      set best [list $cell $trial]
    }
  }
  if {abs([lindex $best 1]) >= abs($gap) - 0.01} {
    break
  }
  lappend trunk [add_delay [lindex $best 0]]
  set gap [lindex [balance_gap] 0]
  utl::info FLW 54 [format "%s ahead of the spine branch, gap %.3f ns" [lindex $best 0] $gap]
}
sort_into_spine
detailed_placement

# Repair must leave the trunk and branches as they were balanced.
set_dont_touch [concat $trunk $north $south $spine]
foreach buffer [concat $trunk $north $south] {
  set_dont_touch [get_nets [buffer_output_net $buffer]]
}

# CONSTRAINTS ON THE TREE
# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_flow_exceptions
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
repair_design
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.08

# SPARE CELLS
# Added once the trees are built, because the tree builder puts its buffers
# in the channels when it sees the spare flops, and after stitching, so that
# no spare flop joins a chain.
set spare_masters {sg13g2_inv_2 sg13g2_inv_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_a21o_2 sg13g2_mux2_2 sg13g2_dfrbp_1}
lassign [insert_spare_groups 200.0 150.0 $spare_masters sg13g2_tielo 8] groups cells
utl::info FLW 31 "spares: $groups groups of $cells cells"

sort_into_spine
detailed_placement

check_placement -verbose
report_spare_cover

# SCAN ENABLE
# scan_en reaches every scan flop and clock gate, so its buffer tree, built by
# design repair, is walked from the port and held to the fanout limit.
set level [list [[$block findBTerm scan_en] getNet]]
set depth 0
set widest 0
set enable_pins 0
while {[llength $level] > 0} {
  set next {}
  foreach net $level {
    set loads [lsearch -all -inline -not -exact [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : ""}
    }] ""]
    set widest [expr {max($widest, [llength $loads])}]
    foreach iterm $loads {
      set master [[$iterm getInst] getMaster]
      if {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
        lappend next [[lindex [lmap output [[$iterm getInst] getITerms] {
          expr {[$output isOutputSignal] ? $output : [continue]}
        }] 0] getNet]
      } elseif {[$master getName] ne "sg13g2_antennanp"} {
        incr enable_pins
      }
    }
  }
  set level $next
  incr depth
}
utl::info FLW 55 "scan_en tree: $enable_pins pins, $depth levels, at most $widest loads on a net"
if {$widest > 8} {
  utl::error FLW 56 "scan_en tree has a net of $widest loads, over the fanout limit of 8"
}

# REPORTS
estimate_parasitics -placement
report_clock_skew -digits 3
report_clock_latency -scenes slow -clocks clk -digits 3
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  > [report_file 5_cts_setup.rpt]
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
  > [report_file 5_cts_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file 5_cts_electrical.rpt]
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3

save_stage 5_cts
