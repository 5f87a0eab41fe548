source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../common/stage.tcl
source [file dirname [info script]]/../common/clock.tcl
source [file dirname [info script]]/../common/spares.tcl
open_stage 6_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $dont_use_cells

# TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size

# BANK CLOCK BUFFERS
# The tree puts the SRAM clock pins on a tree of their own, about 1 ns ahead
# of the registers. Each inverse-table bank and its 32 capture flops are
# moved onto one buffer at the bank's pins, with four leaf buffers of eight
# flops, hung two levels above the flops' old leaves so that the flops keep
# their latency. A_CLK sits one level above the flops and is clocked early
# by one buffer, which the read gains.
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

proc driver_input_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] findITerm A] getNet]
    }
  }
  error "no driver on [$net getName]"
}

# A tree net may take a bank buffer only while it keeps at most the cluster
# size of loads, counted after the leaves that the moves leave empty are
# removed below. Where every such net is full, the best one's driver is
# cloned, so that the bank keeps the same depth in the tree.
set banks [get_cells -filter "ref_name == $inverse_table_master"]
set moved_pins {}
foreach bank $banks {
  foreach pin [bank_captures $bank] {
    dict set moved_pins [[$block findITerm [get_full_name $pin]] getName] 1
  }
}
foreach bank [get_cells -filter "ref_name == $inverse_table_master || ref_name == $jacobian_master"] {
  dict set moved_pins [[[$block findInst [get_full_name $bank]] findITerm A_CLK] getName] 1
}

proc kept_loads {net} {
  set kept 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [dict exists $::moved_pins [$iterm getName]]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match clkbuf* [$inst getName]] && [kept_loads [[$inst findITerm X] getNet]] == 0} {
      continue
    }
    incr kept
  }
  return $kept
}

proc tap_with_room {nets} {
  foreach net $nets {
    if {[kept_loads $net] < $::clock_cluster_size} {
      return $net
    }
  }
  set tap [lindex $nets 0]
  set driver [driver_of $tap]
  set parent [[$driver findITerm A] getNet]
  if {[kept_loads $parent] >= $::clock_cluster_size} {
    error "no tree net with room for a bank buffer among [lmap net $nets {$net getName}] or above"
  }
  set clone [add_clock_buffer [[$driver getMaster] getName] [$tap getName]_clone $parent [$driver getLocation]]
  puts "[$tap getName] full, its driver cloned onto [$parent getName]"
  return $clone
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "no driver on [$net getName]"
}

set old_leaves {}
set bank_nets {}
foreach bank $banks {
  set bank_inst [$block findInst [get_full_name $bank]]
  set captures [lmap pin [bank_captures $bank] {$block findITerm [get_full_name $pin]}]
  if {[llength $captures] != 32} {
    error "[get_full_name $bank]: [llength $captures] capture flops, expected 32"
  }

  set taps {}
  foreach iterm $captures {
    lappend old_leaves [$iterm getNet]
    dict incr taps [driver_input_net [driver_input_net [$iterm getNet]]]
  }
  set tap [tap_with_room [dict keys [lsort -stride 2 -index 1 -integer -decreasing $taps]]]

  set name [string map {\\ {} [ _ ] {} . _} [get_full_name $bank]]_clock
  set clock_pin [$bank_inst findITerm A_CLK]
  lappend old_leaves [$clock_pin getNet]
  lassign [centre [list $clock_pin]] pin_x pin_y
  lassign [centre $captures] flops_x flops_y
  set bank_net [add_clock_buffer $bank_clock_buffer $name $tap \
    [list [expr {($pin_x + $flops_x) / 2}] [expr {($pin_y + $flops_y) / 2}]]]
  $clock_pin disconnect
  $clock_pin connect $bank_net

  set located [lsort -integer -index 1 [lmap iterm $captures {list $iterm [lindex [centre [list $iterm]] 0]}]]
  for {set group 0} {$group < 4} {incr group} {
    set pins [lmap entry [lrange $located [expr {$group * 8}] [expr {$group * 8 + 7}]] {lindex $entry 0}]
    set leaf_net [add_clock_buffer $bank_leaf_buffer ${name}_leaf$group $bank_net [centre $pins]]
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $leaf_net
    }
  }
  puts "bank [get_full_name $bank]: A_CLK and 32 capture flops on $name, fed from [$tap getName]"
  lappend bank_nets $bank_net
}

# JACOBIAN CLOCK PINS
# The tree leaves the Jacobian banks' A_CLK on the early SRAM branch, about
# 1 ns ahead of the registers, which spends the unit's skew budget. Each is
# moved onto a buffer of its own, driven from the same net as the nearest
# register leaf buffer and of the same cell, so that it arrives with that
# leaf's flops.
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
  if {$output eq "NULL" || $input eq "NULL" || [$output getSigType] ne "CLOCK" || $input in $bank_nets} {
    continue
  }
  set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
  set others [lmap load $loads {expr {[dict exists $registers $load] ? [continue] : $load}}]
  if {[llength $loads] > 0 && [llength $others] == 0 && [buffered_from_port $input]} {
    lappend register_leaves $inst
  }
}

foreach bank [get_cells -filter "ref_name == $jacobian_master"] {
  set clock_pin [[$block findInst [get_full_name $bank]] findITerm A_CLK]
  lassign [centre [list $clock_pin]] pin_x pin_y
  set by_distance {}
  foreach leaf $register_leaves {
    lassign [$leaf getLocation] x y
    lappend by_distance [list $leaf [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
  }
  set by_distance [lsort -integer -index 1 $by_distance]
  set tap [tap_with_room [lmap entry $by_distance {[[lindex $entry 0] findITerm A] getNet}]]
  foreach entry $by_distance {
    lassign $entry nearest best
    if {[[$nearest findITerm A] getNet] eq $tap} {
      break
    }
  }
  set name [string map {\\ {} [ _ ] {} . _} [get_full_name $bank]]_clock
  lappend old_leaves [$clock_pin getNet]
  lassign [$nearest getLocation] leaf_x leaf_y
  set bank_net [add_clock_buffer [[$nearest getMaster] getName] $name $tap \
    [list [expr {($pin_x + $leaf_x) / 2}] [expr {($pin_y + $leaf_y) / 2}]]]
  $clock_pin disconnect
  $clock_pin connect $bank_net
  puts [format "bank %s: A_CLK on %s, fed from %s beside leaf %s, %.0f um away" [get_full_name $bank] $name \
    [$tap getName] [$nearest getName] [expr {$best / double($dbu)}]]
}

# Tree buffers left without loads are removed, from the leaves up.
set removed 0
set nets [lsort -unique $old_leaves]
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    if {[$net getITermCount] != 1 || [$net getBTermCount] != 0} {
      continue
    }
    set buffer [[lindex [$net getITerms] 0] getInst]
    set input [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    lappend next $input
    incr removed
  }
  set nets [lsort -unique $next]
}
puts "clock buffers left without loads and removed: $removed"
detailed_placement

# CONSTRAINTS ON THE TREE
# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_sdc $flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
lassign [report_lane_clock $banks [report_file cts_clock_tree.rpt]] insertion skew bank_skew
puts [format "tree: insertion %.3f ns, skew %.3f ns, bank %+.3f ns" $insertion $skew $bank_skew]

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
lassign [report_lane_clock $banks [report_file cts_clock_tree.rpt]] insertion skew bank_skew
puts [format "tree after repair: insertion %.3f ns, skew %.3f ns, bank %+.3f ns" $insertion $skew $bank_skew]
if {$insertion > $lane_insertion_limit || $skew > $lane_skew_limit || $bank_skew > $bank_skew_limit} {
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
