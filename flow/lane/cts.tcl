source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../common/stage.tcl
source [file dirname [info script]]/../common/clock.tcl
source [file dirname [info script]]/../common/spares.tcl
open_stage 6_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $dont_use_cells

# TREE
# The tree is built for the registers alone, and the banks' clock pins join it
# below. With the pins in it, the tree builder delayed the whole register tree
# against them, although the pins are moved onto bank buffers afterwards.
set clock_net [[$block findBTerm clk] getNet]
set bank_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm A_CLK]
    lappend bank_clock_pins $pin
    $pin disconnect
  }
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size
foreach pin $bank_clock_pins {
  $pin connect $clock_net
}

# BANK CLOCK PINS
# Each bank's A_CLK gets a buffer of its own, of the same cell as a register
# leaf buffer. A Jacobian bank's buffer is driven from the same net as the
# nearest register leaf, so that it arrives with that leaf's flops. An
# inverse-table bank's buffer is driven from bank_lead_levels levels of the
# tree above the leaf of most of its capture flops, so that the bank is
# clocked ahead of them: the read takes most of the 7.2 ns period, and the
# paths into the bank have the time to spare.
proc centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [expr {$x + [$box xMin] + [$box xMax]}]
    set y [expr {$y + [$box yMin] + [$box yMax]}]
  }
  set count [expr {2.0 * [llength $iterms]}]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

# The buffer takes the net's name with _buffer added, because a netlist
# cannot give an instance and a net the same name.
proc add_clock_buffer {master name input_net location} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] ${name}_buffer]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $net
}

# A tree net may take a bank's clock buffer only while it drives fewer loads
# than the cluster size. Where every such net is full, the best one's driver
# is cloned, so that the bank keeps the same depth in the tree.
set banks [get_cells -filter "ref_name == $inverse_table_master"]

proc load_count {net} {
  return [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
}

proc tap_with_room {nets} {
  foreach net $nets {
    if {[load_count $net] < $::clock_cluster_size} {
      return $net
    }
  }
  set tap [lindex $nets 0]
  set driver [driver_of $tap]
  set parent [[$driver findITerm A] getNet]
  if {[load_count $parent] >= $::clock_cluster_size} {
    error "no tree net with room for a bank clock buffer among [lmap net $nets {$net getName}] or above"
  }
  set clone [add_clock_buffer [[$driver getMaster] getName] [$tap getName]_clone $parent [$driver getLocation]]
  puts "[$tap getName] full, its driver cloned onto [$parent getName]"
  return $clone
}

proc net_above {net levels} {
  for {set level 0} {$level < $levels && [$net getBTermCount] == 0} {incr level} {
    set net [[[driver_of $net] findITerm A] getNet]
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "no driver on [$net getName]"
}

proc buffered_from_port {net} {
  while {[$net getBTermCount] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

set registers {}
foreach cell [all_registers -edge_triggered] {
  if {![string match RM_* [get_property $cell ref_name]]} {
    dict set registers [$block findInst [get_full_name $cell]] 1
  }
}
set register_leaves {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm X] getNet]
  set input [[$inst findITerm A] getNet]
  if {$output eq "NULL" || $input eq "NULL" || [$output getSigType] ne "CLOCK"} {
    continue
  }
  set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
  set others [lmap load $loads {expr {[dict exists $registers $load] ? [continue] : $load}}]
  if {[llength $loads] > 0 && [llength $others] == 0 && [buffered_from_port $input]} {
    lappend register_leaves $inst
  }
}

foreach bank [get_cells -filter "ref_name == $inverse_table_master || ref_name == $jacobian_master"] {
  set clock_pin [[$block findInst [get_full_name $bank]] findITerm A_CLK]
  lassign [centre [list $clock_pin]] pin_x pin_y
  if {[get_property $bank ref_name] eq $inverse_table_master} {
    set captures [lmap pin [bank_captures $bank] {$block findITerm [get_full_name $pin]}]
    if {[llength $captures] != 32} {
      error "[get_full_name $bank]: [llength $captures] capture flops, expected 32"
    }
    set counts {}
    foreach iterm $captures {
      dict incr counts [driver_of [$iterm getNet]]
    }
    set leaves [dict keys [lsort -stride 2 -index 1 -integer -decreasing $counts]]
    set taps [lmap leaf $leaves {net_above [[$leaf findITerm A] getNet] $bank_lead_levels}]
  } else {
    set by_distance {}
    foreach leaf $register_leaves {
      lassign [$leaf getLocation] x y
      lappend by_distance [list $leaf [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    }
    set leaves [lmap entry [lsort -integer -index 1 $by_distance] {lindex $entry 0}]
    set taps [lmap leaf $leaves {[$leaf findITerm A] getNet}]
  }
  set candidates {}
  foreach net $taps {
    if {$net ni $candidates} {
      lappend candidates $net
    }
  }
  set tap [tap_with_room $candidates]
  set nearest [lindex $leaves 0]
  foreach leaf $leaves net $taps {
    if {$net eq $tap} {
      set nearest $leaf
      break
    }
  }
  set name [string map {\\ {} [ _ ] {} . _} [get_full_name $bank]]_clock
  lassign [$nearest getLocation] leaf_x leaf_y
  set bank_net [add_clock_buffer [[$nearest getMaster] getName] $name $tap \
    [list [expr {($pin_x + $leaf_x) / 2}] [expr {($pin_y + $leaf_y) / 2}]]]
  $clock_pin disconnect
  $clock_pin connect $bank_net
  puts [format "bank %s: A_CLK on %s, fed from %s beside leaf %s, %.0f um from the pin" [get_full_name $bank] \
    $name [$tap getName] [$nearest getName] [expr {(abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)) / double($dbu)}]]
}

detailed_placement

# CONSTRAINTS ON THE TREE
# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_sdc $flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
lassign [report_lane_clock $banks [report_file cts_clock_tree.rpt]] insertion skew bank_skew bank_lead
puts [format "tree: insertion %.3f ns, skew %.3f ns, bank %+.3f ns, lead %.3f ns" $insertion $skew $bank_skew $bank_lead]

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
# Sign-off read hold into the Jacobian banks about 0.03 ns worse than the
# router's extraction, so their clock pins get a larger hold uncertainty for
# the repair alone. It replaces the clock's own at these pins.
set_clock_uncertainty -hold $jacobian_hold_uncertainty \
  [get_pins -of_objects [get_cells -filter "ref_name == $jacobian_master"] -filter "name == A_CLK"]
repair_timing -hold -hold_margin $hold_margin

# SPARE CELLS
# Added once the tree is built, as at the top, where the tree builder moved
# its buffers into the channels when it saw the spare flops, and after
# stitching, so that no spare flop joins a chain.
lassign [insert_spare_groups $spare_pitch $spare_radius $spare_masters $spare_tie $spare_tie_fanout] groups cells
puts "spares: $groups groups of $cells cells"

detailed_placement
check_placement -verbose
report_spare_cover

# SRAM CLOCKS
# Every SRAM clock pin must reach the clock port through buffers alone.
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_*"] -filter "name == A_CLK"] {
  set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
  while {[$net getBTermCount] == 0} {
    set driver [lindex [get_cells -of_objects [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"]] 0]
    if {![string match sg13g2_buf_* [get_property $driver ref_name]]} {
      error "[get_full_name $pin] is driven through [get_property $driver ref_name]"
    }
    set net [[[$block findInst [get_full_name $driver]] findITerm A] getNet]
  }
}

# REPORTS
estimate_parasitics -placement
lassign [report_lane_clock $banks [report_file cts_clock_tree.rpt]] insertion skew bank_skew bank_lead
puts [format "tree after repair: insertion %.3f ns, skew %.3f ns, bank %+.3f ns, lead %.3f ns" \
  $insertion $skew $bank_skew $bank_lead]
lassign [report_bank_paths $banks [report_file cts_bank_paths.rpt]] read_setup input_setup input_hold read_hold
puts [format "banks: read setup %+.3f ns, input setup %+.3f ns, input hold %+.3f ns, read hold %+.3f ns" \
  $read_setup $input_setup $input_hold $read_hold]
if {$insertion > $lane_insertion_limit || $skew > $lane_skew_limit || $bank_skew > $bank_skew_limit
    || $bank_lead > $bank_lead_limit} {
  error "clock tree outside its budget"
}
set path_format {-fields {slew capacitance fanout} -digits 3}
report_checks -path_delay max -group_path_count $report_path_count {*}$path_format > [report_file cts_setup.rpt]
report_checks -path_delay min -group_path_count $report_path_count {*}$path_format > [report_file cts_hold.rpt]
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_design_area

save_stage 7_cts
