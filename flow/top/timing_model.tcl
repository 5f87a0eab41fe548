set mode $::env(MODEL_MODE)
set corner $::env(FLAT_CORNER)

source [file dirname [info script]]/../flat_load.tcl

# PARASITICS
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial != 0} {
  puts "FAIL $mode $corner: lane boundary nets not fully annotated\n$annotation"
  exit 1
}

# CONSTRAINTS
# The view leaves out the port drivers, because a driver on the clock port
# would be counted into every arc. The writer sets the output loads aside by
# itself, but only in a design not yet timed. Timed before, the design keeps
# its delays into the 21 fF, and the chip would count its own load on top
# of the pin capacitance again. The port budgets take no part in the view,
# so the constraints are read as before the tree, which times nothing.
set ::env(TIMING_VIEW) 1
if {$mode eq "func"} {
  set ::env(HOLD_TEST_PORTS) 1
}
set ::clock_tree_built 0
read_sdc [file dirname [info script]]/../../constraints/bdu_top_$mode.sdc
set_propagated_clock [all_clocks]

# VIEW
set file $::env(VIEWS_DIR)/bdu_top_${mode}_$corner.lib
write_timing_model -scene $corner -library_name bdu_top_${mode}_$corner -cell_name bdu_top $file.part

# The writer leaves the cell's area without the semicolon that Liberty
# requires after every simple attribute.
set channel [open $file.part]
set text [read $channel]
close $channel
if {[regsub -line {^(\s*area : [0-9.]+)\s*$} $text {\1;} text] != 1} {
  puts "FAIL $mode $corner: no area line in the view"
  exit 1
}
set channel [open $file.part w]
puts -nonewline $channel $text
close $channel

# ARC ORDER
# The writer lists the arcs of a pin that meets both clocks (rst_n) in the
# address order of the clock edges, which follows the size of the environment.
# The arcs are sorted after writing, so that every run gives the same view.
file delete $file
if {[catch {exec python3 [file dirname [info script]]/../sort_timing_groups.py $file.part $file} result]} {
  puts "FAIL $mode $corner: arcs not sorted\n$result"
  exit 1
}
puts $result
file delete $file.part
puts "timing view of $mode at $corner written"
