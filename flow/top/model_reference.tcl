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
# Flat timing in the view's own terms: ideal input edges, port delays of 0
# against the edge at the clock port, and no clock uncertainty, which the
# chip puts on its own clocks. Outputs drive the 21 fF of the sign-off
# constraints, so that the check reads the view's tables where the chip will.
set ::env(TIMING_VIEW) 1
if {$mode eq "func"} {
  set ::env(HOLD_TEST_PORTS) 1
}
set ::clock_tree_built 0
read_sdc [file dirname [info script]]/../../constraints/bdu_top_$mode.sdc
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]
set output_load 0.021
set_load $output_load [all_outputs]

set clock_ports [get_ports {clk hclk}]
set inputs [delete_from_list [all_inputs] $clock_ports]
set outputs [all_outputs]

# The times in a path end are in seconds.
proc ns {seconds} {
  return [format %.6f [expr {$seconds * 1e9}]]
}

proc record {fields} {
  puts $::channel [join $fields ,]
}

# PORT ARCS
# Each input is launched against one clock at a time, so that no crossing
# bound takes part. A setup or hold figure is the requirement at the port
# against the clock edge there, as the view gives it, and the worst over
# the endpoints.
proc port_arcs {derate clock} {
  set_input_delay 0 -clock $clock $::inputs
  set_output_delay 0 -clock $clock $::outputs
  foreach port $::inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach {delay check} {max setup min hold} {
        set worst {}
        foreach end [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay $delay \
                       -group_path_count 1 -endpoint_path_count 1] {
          if {[$end is_output_delay]} {
            record [list $derate $name input $clock through_$delay $edge [ns [$end data_arrival_time]]]
            continue
          }
          if {![$end is_check]} {
            continue
          }
          set arrival [$end data_arrival_time]
          set latency [$end target_clk_delay]
          set margin [$end margin]
          set requirement [expr {$check eq "setup" ? $arrival - $latency + $margin : $latency - $arrival + $margin}]
          if {$worst eq "" || $requirement > $worst} {
            set worst $requirement
          }
        }
        if {$worst ne ""} {
          record [list $derate $name input $clock $check $edge [ns $worst]]
        }
      }
    }
  }
  foreach port $::outputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach {delay kind} {max clock_to_output min clock_to_output_early} {
        foreach end [find_timing_paths -from [get_clocks $clock] -${edge}_to $port -path_delay $delay \
                       -group_path_count 1 -endpoint_path_count 1] {
          if {[get_ports -quiet [get_full_name [get_property $end startpoint]]] ne ""} {
            continue
          }
          record [list $derate $name output $clock $kind $edge [ns [$end data_arrival_time]]]
        }
      }
    }
  }
}

# CLOCK TREE
# The view keeps the least and the greatest latency to the registers of each
# clock, for each clock edge.
proc clock_tree {derate} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    with_output_to_variable text [list report_clock_latency -clocks $clock -include_internal_latency -digits 6]
    set edge ""
    foreach line [split $text \n] {
      if {[regexp {^(rise|fall) -> } $line -> edge]} {
        continue
      }
      if {$edge ne "" && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s*$} $line -> early late]} {
        record [list $derate $name clock $name clock_tree_min $edge $early]
        record [list $derate $name clock $name clock_tree_max $edge $late]
        set edge ""
      }
    }
  }
}

set file $::env(VIEWS_DIR)/reference_${mode}_$corner.csv
set channel [open $file.part w]
record [list mode $mode corner $corner output_load_pf $output_load]
record {derate port direction clock kind edge ns}

# The view is written without the derates, so it is compared with flat
# timing without them. The sign-off derates are timed first and kept
# beside, to show what the view leaves to the chip.
foreach derate {signoff none} {
  if {$derate eq "none"} {
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
  }
  clock_tree $derate
  foreach clock {clk hclk} {
    port_arcs $derate $clock
  }
}
close $channel
file rename -force $file.part $file
puts "flat reference of $mode at $corner written"
