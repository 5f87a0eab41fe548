# Early and late arrival of the clock's rising edge at a pin, derates included.
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock edge at [get_full_name $pin]"
  }
  return [list $early $late]
}

# The capture flops of a bank are the registers whose D is one of its data outputs.
proc bank_captures {bank} {
  set captures {}
  foreach output [get_pins -of_objects $bank -filter "direction == output"] {
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $output] -filter "direction == input"] {
      if {[get_property $load lib_pin_name] eq "D"} {
        lappend captures [get_pins [get_full_name [get_cells -of_objects $load]]/CLK]
      }
    }
  }
  return $captures
}

# CLOCK REPORT
# Insertion and skew are taken midway between the early and late arrival,
# which is the arrival without derate. Insertion counts every flop and SRAM
# clock pin, skew the flops alone, since the inverse-table banks are clocked
# ahead of theirs by design.
# Spare flops have their clock tied low and are left out.
# The bank figure is the late A_CLK less the earliest capture flop, derate
# included, and is positive when the bank is clocked after its flops. The lead
# is the mean capture arrival less the bank's, without derate.
proc report_lane_clock {banks file} {
  set channel [open $file w]
  set registers {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
    set cell [get_cells -of_objects $pin]
    if {![string match RM_* [get_property $cell ref_name]] && ![string match spare_* [get_full_name $cell]]} {
      lappend registers $pin
    }
  }
  set worst_insertion 0.0
  set worst_skew 0.0
  set worst_bank -1e9
  set worst_lead -1e9
  foreach corner {slow fast} {
    set arrivals {}
    foreach pin $registers {
      lassign [clock_arrival $pin $corner] early late
      lappend arrivals [expr {($early + $late) / 2}]
    }
    set arrivals [lsort -real $arrivals]
    set first [lindex $arrivals 0]
    set last [lindex $arrivals end]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $channel [format "%-5s registers %5d  insertion %.3f to %.3f ns, mean %.3f, skew %.3f ns" \
      $corner [llength $arrivals] $first $last $mean [expr {$last - $first}]]
    set worst_skew [expr {max($worst_skew, $last - $first)}]
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_*"] -filter "name == A_CLK"] {
      lassign [clock_arrival $pin $corner] early late
      puts $channel [format "%-5s %-45s %.3f to %.3f ns" $corner [get_full_name $pin] $early $late]
      lappend arrivals [expr {($early + $late) / 2}]
    }
    set arrivals [lsort -real $arrivals]
    set first [lindex $arrivals 0]
    set last [lindex $arrivals end]
    puts $channel [format "%-5s all sinks %5d  insertion %.3f to %.3f ns, skew %.3f ns" \
      $corner [llength $arrivals] $first $last [expr {$last - $first}]]
    foreach bank $banks {
      lassign [clock_arrival [get_pins [get_full_name $bank]/A_CLK] $corner] bank_early bank_late
      set captures [bank_captures $bank]
      set earliest 1e9
      set sum 0.0
      foreach pin $captures {
        lassign [clock_arrival $pin $corner] early late
        set earliest [expr {min($earliest, $early)}]
        set sum [expr {$sum + ($early + $late) / 2}]
      }
      set skew [expr {$bank_late - $earliest}]
      set nominal [expr {($bank_early + $bank_late) / 2 - $sum / [llength $captures]}]
      puts $channel [format "%-5s bank %-40s to %d captures %+.3f ns with derate, %+.3f ns without" \
        $corner [get_full_name $bank] [llength $captures] $skew $nominal]
      set worst_bank [expr {max($worst_bank, $skew)}]
      set worst_lead [expr {max($worst_lead, -$nominal)}]
    }
    set worst_insertion [expr {max($worst_insertion, $last)}]
  }
  close $channel
  return [list $worst_insertion $worst_skew $worst_bank $worst_lead]
}

# BANK PATHS
# The lead of an inverse-table bank is bounded by its read from below and by
# the paths into the bank from above, and must not cost hold at the capture
# flops. Each bank's worst slack of each kind, over both corners.
proc worst_slack {pins property} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc report_bank_paths {banks file} {
  set channel [open $file w]
  puts $channel [format "%-40s %8s %8s %8s %8s" bank read_setup in_setup in_hold read_hold]
  set worst {1e9 1e9 1e9 1e9}
  foreach bank $banks {
    set inputs [get_pins -of_objects $bank -filter "direction == input && name != A_CLK"]
    set captures {}
    foreach clock_pin [bank_captures $bank] {
      lappend captures [get_pins [get_full_name [get_cells -of_objects $clock_pin]]/D]
    }
    set slacks [list [worst_slack $captures slack_max] [worst_slack $inputs slack_max] \
      [worst_slack $inputs slack_min] [worst_slack $captures slack_min]]
    puts $channel [format "%-40s %8.3f %8.3f %8.3f %8.3f" [get_full_name $bank] {*}$slacks]
    set worst [lmap old $worst new $slacks {expr {min($old, $new)}}]
  }
  close $channel
  return $worst
}
