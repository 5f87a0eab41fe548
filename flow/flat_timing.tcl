set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report $::env(FLAT_DIR)/flat_timing_${mode}_$corner.rpt

source [file dirname [info script]]/flat_load.tcl

# Only tie cells, the open outputs of spare cells and an input that nothing
# reads may stay without parasitics.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set partial -1
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
set bare {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne "" && [string match sg13g2_tie* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  if {$pin ne "" && [string match *spare_* [get_full_name [get_cells -of_objects $pin]]]
      && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]] == 0} {
    continue
  }
  if {$pin eq "" && [get_ports -quiet $name] ne ""
      && [llength [get_pins -quiet -of_objects [get_nets $name] -filter "direction == input"]] == 0} {
    continue
  }
  lappend bare $name
}
figure {$partial == 0 && [llength $bare] == 0} \
  "$mode $corner: every driver annotated but ties, open spare outputs and unread inputs ([llength $bare] others [lrange $bare 0 4], $partial in part)"

# CONSTRAINTS
# The functional modes of both grades hold the test ports, as sign-off does.
if {[string match func* $mode]} {
  set ::env(HOLD_TEST_PORTS) 1
}
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../constraints/bdu_top_$mode.sdc
set_propagated_clock [all_clocks]

# SLACK
# The worst slack is the least over the path groups, and the total sums
# every endpoint that misses.
proc slack_figures {delay} {
  with_output_to_variable text [list report_checks -path_delay $delay -format slack_only -digits 3]
  set slacks [regexp -all -line -inline {^\S.*\s(-?\d+\.\d+)\s*$} $text]
  if {[llength $slacks] == 0} {
    puts "FAIL no $delay slack in: $text"
    exit 1
  }
  set worst [tcl::mathfunc::min {*}[lmap {line slack} $slacks {set slack}]]
  with_output_to_variable text [list report_checks -path_delay $delay -format end -slack_max 0.0 \
    -group_path_count 100000 -endpoint_path_count 1 -digits 3]
  set total 0.0
  foreach {line slack} [regexp -all -line -inline {\s(-\d+\.\d+) \(VIOLATED\)\s*$} $text] {
    set total [expr {$total + $slack}]
  }
  return [list $worst $total]
}

lassign [slack_figures max] setup_wns setup_tns
lassign [slack_figures min] hold_wns hold_tns
figure {$setup_wns >= 0} [format "%s %s setup WNS %.3f ns, TNS %.3f ns" $mode $corner $setup_wns $setup_tns]
figure {$hold_wns >= 0} [format "%s %s hold WNS %.3f ns, TNS %.3f ns" $mode $corner $hold_wns $hold_tns]

# REPORT
set channel [open $report w]
puts $channel [format "%-6s %-5s setup WNS %8.3f TNS %8.3f  hold WNS %8.3f TNS %8.3f" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]

set boundary [get_pins -of_objects [get_cells $lanes]]
foreach {delay name} {max setup min hold} {
  with_output_to_variable text [list report_checks -path_delay $delay -through $boundary -group_path_count 5 \
    -format full_clock_expanded -digits 3]
  puts $channel "\n$mode $corner $name, worst paths through a lane boundary\n\n$text"
  with_output_to_variable text [list report_checks -path_delay $delay -format full_clock_expanded -digits 3]
  puts $channel "\n$mode $corner $name, worst path\n\n$text"
}
close $channel

if {$failures > 0} {
  puts "$failures flat timing figures failed in $mode at $corner"
  exit 1
}
puts "flat timing passed in $mode at $corner"
