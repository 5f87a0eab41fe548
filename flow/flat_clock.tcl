set corner $::env(FLAT_CORNER)
set report $::env(FLAT_DIR)/flat_clock_$corner.rpt
set inverse_table_master RM_IHPSG13_1P_512x32_c2_bm_bist

# LIMITS
set insertion_limit 5.1
set skew_limit 0.7
set bank_lead_min {slow 0.09 fast -0.25}   ;# the read's need at slow; at fast no more than 0.25 ns behind
set bank_lead_max 0.6
set lane_pin_limit 1.8

source [file dirname [info script]]/flat_load.tcl

set ::env(HOLD_TEST_PORTS) 1
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../constraints/bdu_top_func.sdc
set_propagated_clock [all_clocks]

# The early and late arrival of the rising clk edge at a pin.
proc arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    puts "FAIL no clk arrival at [get_full_name $pin]"
    exit 1
  }
  return [list $early $late]
}

# SINKS
# Every flop and SRAM clock pin on clk, at both levels. Clock gates are
# part of the tree, not sinks.
set sinks {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  if {![string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend sinks $pin
  }
}
set macro_sinks [llength [lsearch -all [lmap pin $sinks {get_full_name $pin}] */A_CLK]]
figure {$macro_sinks == 24} "$corner: [llength $sinks] clk sinks over both levels, $macro_sinks of them SRAM clock pins"

# INSERTION AND SKEW
# Both are taken without derate, as the clock tree builds them.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set latest {0.0 none}
set earliest {1e9 none}
set groups {}
foreach pin $sinks {
  lassign [arrival $pin] early late
  set name [get_full_name $pin]
  set group [expr {[string match u_lane* $name] ? "lane" : "top"}]
  if {[string match */A_CLK $name]} {
    append group " SRAM"
  }
  dict lappend groups $group $late
  if {$late > [lindex $latest 0]} {
    set latest [list $late [get_full_name $pin]]
  }
  if {$early < [lindex $earliest 0]} {
    set earliest [list $early [get_full_name $pin]]
  }
}
set insertion [lindex $latest 0]
set channel [open $report w]
dict for {group times} $groups {
  set line [format "%s %-9s %5d sinks, arrival %.3f to %.3f ns, mean %.3f ns" $corner $group [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  puts "INFO $line"
  puts $channel $line
}
close $channel
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
if {$corner eq "slow"} {
  figure {$insertion <= $insertion_limit} [format "%s insertion %.3f ns at %s, at most %.1f" \
    $corner $insertion [lindex $latest 1] $insertion_limit]
} else {
  puts [format "INFO %s insertion %.3f ns at %s" $corner $insertion [lindex $latest 1]]
}
figure {$skew <= $skew_limit} [format "%s skew %.3f ns, from %s to %s, at most %.1f" \
  $corner $skew [lindex $earliest 1] [lindex $latest 1] $skew_limit]

# TOP TO LANE
# The lane's clock pin is a hierarchical pin, so its arrival is read at the
# lane's first clock cell behind it.
if {$corner eq "slow"} {
  foreach lane $lanes {
    set inside [get_pins -quiet -of_objects [get_nets $lane/clk] -filter "direction == input"]
    set first [lindex [lsort -real [lmap pin $inside {lindex [arrival $pin] 1}]] 0]
    figure {$first <= $lane_pin_limit} [format "%s top to %s clock pin %.3f ns, at most %.1f" \
      $corner $lane $first $lane_pin_limit]
  }
}

# BANK LEAD
# Each inverse-table bank is clocked ahead of its capture flops. The least
# lead over the 32 flops, with the derates back on and counting only the
# branches below their last common clock pin, must cover the read's 7.29 ns at
# 7.2 ns at the slow corner. The largest bounds the skew that the lead adds,
# so it is taken without derate, midway between early and late, as the skew is.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

proc clock_ancestors {pin} {
  set chain {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    lappend chain [get_full_name $driver]
    set inputs [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    if {[llength $inputs] != 1} {
      break
    }
    set pin $inputs
  }
  return $chain
}

set least_lead {1e9 none}
set largest_lead {-1e9 none}
set bank_count 0
set channel [open $report a]
foreach bank [get_cells -hierarchical -filter "ref_name == $inverse_table_master"] {
  incr bank_count
  set clock_pin [get_pins [get_full_name $bank]/A_CLK]
  set captures {}
  foreach data [get_pins [get_full_name $bank]/A_DOUT*] {
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $data] -filter "direction == input"] {
      set flop_clock [get_pins -quiet [get_full_name [get_cells -of_objects $load]]/CLK]
      if {$flop_clock ne ""} {
        lappend captures $flop_clock
      }
    }
  }
  set bank_ancestors [clock_ancestors $clock_pin]
  lassign [arrival $clock_pin] bank_early bank_late
  set bank_least 1e9
  set bank_largest -1e9
  foreach capture $captures {
    set common ""
    foreach pin [clock_ancestors $capture] {
      if {$pin in $bank_ancestors} {
        set common $pin
        break
      }
    }
    if {$common eq ""} {
      puts "FAIL no common clock pin of [get_full_name $clock_pin] and [get_full_name $capture]"
      exit 1
    }
    lassign [arrival [get_pins $common]] common_early common_late
    lassign [arrival $capture] early late
    set pessimism [expr {$common_late - $common_early}]
    set bank_least [expr {min($bank_least, $early - $bank_late + $pessimism)}]
    set bank_largest [expr {max($bank_largest, ($early + $late - $bank_early - $bank_late) / 2)}]
  }
  puts $channel [format "%-60s %2d capture flops, lead %.3f to %.3f ns" [get_full_name $bank] [llength $captures] \
    $bank_least $bank_largest]
  figure {[llength $captures] == 32} "[get_full_name $bank]: [llength $captures] capture flops found"
  if {$bank_least < [lindex $least_lead 0]} {
    set least_lead [list $bank_least [get_full_name $bank]]
  }
  if {$bank_largest > [lindex $largest_lead 0]} {
    set largest_lead [list $bank_largest [get_full_name $bank]]
  }
}
close $channel
figure {$bank_count == 16} "$corner: $bank_count inverse-table banks"
set lead_floor [dict get $bank_lead_min $corner]
figure {[lindex $least_lead 0] >= $lead_floor} [format "%s least bank lead %.3f ns at %s, at least %.2f" \
  $corner [lindex $least_lead 0] [lindex $least_lead 1] $lead_floor]
figure {[lindex $largest_lead 0] <= $bank_lead_max} [format "%s largest bank lead without derate %.3f ns at %s, at most %.2f" \
  $corner [lindex $largest_lead 0] [lindex $largest_lead 1] $bank_lead_max]

if {$failures > 0} {
  puts "$failures clock figures failed at $corner"
  exit 1
}
puts "clock figures passed at $corner"
