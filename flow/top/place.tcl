source [file dirname [info script]]/../common/stage.tcl
source [file dirname [info script]]/../common/scan.tcl
source [file dirname [info script]]/lane_views.tcl
source [file dirname [info script]]/exceptions.tcl
source [file dirname [info script]]/spine.tcl

open_stage 3_power
read_lane_timing_views
set_flow_exceptions

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# SPINE FENCE
set block [ord::get_db_block]
set die [$block getDieArea]
lassign [spine_extent] spine_x0 spine_x1
set spine [odb::dbRegion_create $block spine]
$spine setRegionType INCLUSIVE
odb::dbBox_create $spine $spine_x0 [$die yMin] $spine_x1 [$die yMax]
set spine_logic [odb::dbGroup_create $spine spine_logic]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $spine_logic addInst $inst
  }
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density 0.65

# SCAN CHAINS
foreach {clock index} {clk 16 hclk 17} {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend flops $inst
    }
  }
  # scan_out reads 0 in functional operation, so each chain ends on an AND
  # with scan_en.
  set length [stitch_scan_chains $flops "scan_in\[$index\]" "scan_out\[$index\]" sg13g2_and2_1 {*stage1*} scan_en]
  utl::info FLW 30 "chain $index on $clock: $length flops"
}

global_connect

# PORT BUFFERS
# Every port gets a buffer of its own beside it, so that no port meets logic
# directly and each port's load is one known cell.
buffer_ports -inputs
buffer_ports -outputs -buffer_cell sg13g2_buf_8

# Repair may take a buffer out where it gains slack, and once took rst_n's,
# so the wire between each port and its buffer is kept as it is.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] eq "SIGNAL" && [$bterm getName] ni {clk hclk}} {
    $net setDoNotTouch 1
  }
}

# The buffers of ingress and egress ports stand in the spine at the end of
# their channel, so that each long run is one wire from the pin.
set dbu [$block getDbUnitsPerMicron]
set spine_margin [expr {round(2.4 * $dbu)}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match in_* $name] && ![string match out_* $name]} {
    continue
  }
  set pin [$bterm getBBox]
  foreach iterm [[$bterm getNet] getITerms] {
    set buffer [$iterm getInst]
    if {[string match in_* $name]} {
      set x [expr {$spine_x0 + $spine_margin}]
    } else {
      set x [expr {$spine_x1 - $spine_margin - [[$buffer getMaster] getWidth]}]
    }
    $buffer setLocation $x [$pin yMin]
    $spine_logic addInst $buffer
  }
}
global_connect

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.0

# DETAILED PLACEMENT
sort_into_spine
detailed_placement
optimize_mirroring
check_placement -verbose

# TIMING
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  > [report_file 4_place_setup.rpt]
report_checks -path_delay min -scenes fast -group_path_count 10 > [report_file 4_place_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file 4_place_electrical.rpt]
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3

save_stage 4_place
