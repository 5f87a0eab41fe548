set corner $::env(FLAT_CORNER)
set report $::env(INSERTION_REPORT)

source [file dirname [info script]]/flat_load.tcl

set ::env(HOLD_TEST_PORTS) 1
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../constraints/bdu_top_func.sdc
set_propagated_clock [all_clocks]

# Taken without derate and at the late arrival, as the clock check takes them.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# ARRIVALS
# Every flop and SRAM clock pin of each clock at both levels. Clock gates
# are part of the tree, not sinks.
set channel [open $report w]
foreach clock {clk hclk} {
  set groups {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      puts "FAIL no $clock arrival at [get_full_name $pin]"
      exit 1
    }
    set name [get_full_name $pin]
    set group [expr {[string match u_lane* $name] ? "lane" : "top"}]
    if {[string match */A_CLK $name]} {
      append group " SRAM"
    }
    dict lappend groups $group $late
  }
  set count [tcl::mathop::+ 0 {*}[lmap times [dict values $groups] {llength $times}]]
  figure {$count > 0} "$corner: $count $clock sinks over both levels"
  dict for {group times} $groups {
    set line [format "%s %-4s %-9s %5d sinks, arrival %.3f to %.3f ns, mean %.3f ns" $corner $clock $group \
      [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
    puts "INFO $line"
    puts $channel $line
  }
}
close $channel

if {$failures > 0} {
  exit 1
}
