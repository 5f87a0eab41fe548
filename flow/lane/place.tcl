source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../common/stage.tcl
source [file dirname [info script]]/../common/scan.tcl
open_stage 5_power

set block [ord::get_db_block]
set_dont_use $dont_use_cells
report_design_area

# BANK REGISTERS
# Registers on a short net to exactly one bank (its capture, address and
# control registers) are held in a strip in front of that bank's pin edge,
# because the read into the capture flops has little over half a nanosecond
# to spare. Tie nets and shared write data have many pins and are left out.
set dbu [$block getDbUnitsPerMicron]
set register_owner {}
foreach bank [$block getInsts] {
  if {[[$bank getMaster] getName] ni [list $inverse_table_master $jacobian_master]} {
    continue
  }
  foreach iterm [$bank getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$iterm isClocked] || [$net getITermCount] > 4} {
      continue
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![$load isClocked]} {
        dict lappend register_owner [$inst getName] [$bank getName]
      }
    }
  }
}
set bank_registers {}
dict for {register banks} $register_owner {
  if {[llength [lsort -unique $banks]] == 1} {
    dict lappend bank_registers [lindex $banks 0] $register
  }
}
dict for {bank_name registers} $bank_registers {
  set bank [$block findInst $bank_name]
  set box [$bank getBBox]
  set halo [expr {round($macro_halo_y * $dbu)}]
  set depth [expr {round($bank_strip_depth * $dbu)}]
  if {[$bank getOrient] eq "MX"} {
    set low [expr {[$box yMax] + $halo}]
  } else {
    set low [expr {[$box yMin] - $halo - $depth}]
  }
  set region [odb::dbRegion_create $block "${bank_name}_pins"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$box xMin] $low [$box xMax] [expr {$low + $depth}]
  set group [odb::dbGroup_create $region "${bank_name}_registers"]
  foreach register $registers {
    $group addInst [$block findInst $register]
  }
  puts "bank $bank_name: [llength $registers] registers at its pins"
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
set scan_masters [dict values $scan_flops]
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    lappend flops $inst
  }
}
set in_ports {}
set out_ports {}
for {set c 0} {$c < $scan_chain_count} {incr c} {
  lappend in_ports "$scan_in_port\[$c\]"
  lappend out_ports "$scan_out_port\[$c\]"
}
set lengths [stitch_scan_chains $flops $in_ports $out_ports $scan_out_gate {*.stage1*} $scan_enable]
puts "scan: chains of $lengths flops"

# PORT BUFFERS
# Each port gets a buffer of its own beside its pin, which the top's budgets
# assume.
buffer_ports -inputs -outputs

# DESIGN RULES
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
report_design_area

# TIMING
estimate_parasitics -placement
set path_format {-fields {slew capacitance fanout} -digits 3}
report_checks -path_delay max -group_path_count $report_path_count {*}$path_format \
  > [report_file place_setup.rpt]
report_checks -path_delay min -group_path_count $report_path_count {*}$path_format \
  > [report_file place_hold.rpt]
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file place_drv.rpt]

# INVERSE-TABLE READS
# Each bank's read runs from A_CLK through A_DOUT to a capture flop at the
# bank's pins, and has the least margin in the lane.
set read_report [report_file place_table_reads.rpt]
set channel [open $read_report w]
close $channel
foreach bank [get_cells -filter "ref_name == $inverse_table_master"] {
  set outputs [get_pins -of_objects $bank -filter "direction == output"]
  report_checks -through $outputs -path_delay max {*}$path_format >> $read_report
  report_checks -through $outputs -path_delay max -group_path_count 32 -endpoint_path_count 1 \
    -format end >> $read_report
}

save_stage 6_place
