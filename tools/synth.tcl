lassign $argv top out_dir sdc
set rtl_files [lrange $argv 3 end]
set_thread_count 4

# LIBRARIES
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# The cell library goes first, because the first Liberty sets the time unit.
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_slow_1p08V_125C.lib
}

# Without the technology LEF the estimate falls back on the library's wire load model,
# which more than doubles a large IHP block.
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}

# PARTITIONS
# At the top the lane is a black box, timed by its own views once the layout has written them.
set read_options [list -top $top]
if {$top eq "bdu_top"} {
  lappend read_options -blackbox bdu_lane
  if {[info exists ::env(LANE_LIB)] && [file exists $::env(LANE_LIB)]} {
    read_liberty $::env(LANE_LIB)
  }
  if {[info exists ::env(LANE_LEF)] && [file exists $::env(LANE_LEF)]} {
    read_lef $::env(LANE_LEF)
  }
}

# CELLS
# Clock gates come only from the wrapper, tri-state and delay cells stay out of the logic,
# scan flops are swapped in by the layout, and sg13g2_dfrbp_2 is barred as in the kit's
# flow settings.
set_dont_use {
  sg13g2_lgcp_1
  sg13g2_sighold
  sg13g2_dfrbp_2
  sg13g2_ebufn_*
  sg13g2_einvn_*
  sg13g2_dlygate*
  sg13g2_antennanp
  sg13g2_sdf*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# REGISTERS
# Every register of the source keeps its own cell, name and polarity, so that the
# sign-off comparison with the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
# RTL_DEFINES (NAME=VALUE words) chooses the product, such as the one-stage unit's
# BDU_CORRECTION_STAGES=1; the two-stage unit is built without it.
if {[info exists ::env(RTL_DEFINES)]} {
  foreach define $::env(RTL_DEFINES) {
    lappend read_options -define $define
  }
}
read_rtl {*}$read_options {*}$rtl_files

# Modules are kept only so that every cell carries its module path in the flat netlist.
# Logic is still optimised across their borders.
set_keep_hierarchy -all -across

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

# BUILD
# The lane is built at the highest effort, which maps it into less area at the same clock;
# the top keeps the default.
file mkdir $out_dir/stages
set build_options [list -stages $out_dir/stages]
if {$top eq "bdu_lane"} {
  lappend build_options -effort max
}
synthesize {*}$build_options

# NETLIST AND REPORTS
write_netlist -flat -paths $out_dir/$top.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells_by_module.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 -format end > $out_dir/timing.rpt
write_register_record -flat $out_dir/registers.tsv

# SUMMARY
# Counted on the written netlist, by the first level of each instance path, with macros
# apart from the cells.
array set total {cells 0 buffers 0 inverters 0 flops 0 clock_gates 0 macros 0 cell_area 0.0 flop_area 0.0 macro_area 0.0}
array set owner_cells {}
array set owner_area {}
array set owner_flops {}
array set master_area {}
set netlist [open $out_dir/$top.v]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s+((?:sg13g2|RM_IHPSG13)_\w+)\s+\\?(\S+)\s+\(} $line -> master instance]} continue
  if {![info exists master_area($master)]} {
    set master_area($master) [get_property [get_lib_cells $master] area]
  }
  set area $master_area($master)
  if {[string match RM_* $master]} {
    incr total(macros)
    set total(macro_area) [expr {$total(macro_area) + $area}]
    continue
  }
  set flop [string match sg13g2_*df* $master]
  incr total(cells)
  set total(cell_area) [expr {$total(cell_area) + $area}]
  incr total(buffers) [string match sg13g2_buf_* $master]
  incr total(inverters) [string match sg13g2_inv_* $master]
  incr total(clock_gates) [string match sg13g2_*gcp_* $master]
  incr total(flops) $flop
  if {$flop} {
    set total(flop_area) [expr {$total(flop_area) + $area}]
  }

  set path [split $instance .]
  set owner [expr {[llength $path] > 1 ? [lindex $path 0] : "(top)"}]
  if {![info exists owner_cells($owner)]} {
    set owner_cells($owner) 0
    set owner_area($owner) 0.0
    set owner_flops($owner) 0
  }
  incr owner_cells($owner)
  incr owner_flops($owner) $flop
  set owner_area($owner) [expr {$owner_area($owner) + $area}]
}
close $netlist

set report [open $out_dir/summary.rpt w]
puts $report [format "%-24s %12d" cells $total(cells)]
puts $report [format "%-24s %12d" buffers $total(buffers)]
puts $report [format "%-24s %12d" "cells without buffers" [expr {$total(cells) - $total(buffers)}]]
puts $report [format "%-24s %12d" inverters $total(inverters)]
puts $report [format "%-24s %12d" flops $total(flops)]
puts $report [format "%-24s %11.1f%%" "flop share" [expr {100.0 * $total(flops) / max($total(cells), 1)}]]
puts $report [format "%-24s %12d" "clock gates" $total(clock_gates)]
puts $report [format "%-24s %12.0f" "cell area um2" $total(cell_area)]
puts $report [format "%-24s %12.1f" "area per cell um2" [expr {$total(cell_area) / max($total(cells), 1)}]]
puts $report [format "%-24s %12.0f" "flop area um2" $total(flop_area)]
puts $report [format "%-24s %12d" macros $total(macros)]
puts $report [format "%-24s %12.0f" "macro area um2" $total(macro_area)]
puts $report ""
puts $report [format "%-24s %8s %12s %8s" instance cells area_um2 flops]
foreach owner [lsort [array names owner_cells]] {
  puts $report [format "%-24s %8d %12.0f %8d" $owner $owner_cells($owner) $owner_area($owner) $owner_flops($owner)]
}
close $report
