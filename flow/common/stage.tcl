source [file dirname [info script]]/platform.tcl

# Stages after the clock tree set ::clock_tree_built first, so that the
# constraints take their port budgets from the tree's mean arrival. A level
# may add constraints of the layout's own in ::flow_constraints.
proc open_stage {name} {
  read_db $::env(PNR_DIR)/$name.odb
  read_timing_views
  read_sdc $::env(SDC_FILE)
  if {[info exists ::flow_constraints]} {
    read_sdc $::flow_constraints
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::platform_dir/setRC.tcl
}

proc save_stage {name} {
  write_db $::env(PNR_DIR)/$name.odb
  write_def $::env(PNR_DIR)/$name.def
}

proc report_file {name} {
  file mkdir $::env(PNR_DIR)/reports
  return $::env(PNR_DIR)/reports/$name
}

# CORNER PARASITICS
# The extraction rules are nominal. Sign-off scales their capacitance by 1.12
# at the slow corner and 0.88 at the fast one, and so does the flow.
set rc_scale {slow 1.12 typ 1.0 fast 0.88}

proc scaled_spef {nominal corner} {
  set in [open $nominal]
  set text [read $in]
  close $in
  set scale [dict get $::rc_scale $corner]
  if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text] != 1} {
    error "$nominal: no *C_UNIT 1 PF line"
  }
  set scaled [file rootname $nominal]_$corner.spef
  set out [open $scaled w]
  puts -nonewline $out $text
  close $out
  return $scaled
}
