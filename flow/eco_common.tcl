proc env_margin {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# ROUTED PARASITICS
# One extraction, timed at each corner with sign-off's scale.
proc read_corner_parasitics {name} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  set nominal $::env(PNR_DIR)/$name.spef
  write_spef $nominal
  foreach corner {slow fast} {
    read_spef -corner $corner [scaled_spef $nominal $corner]
  }
}

# WORST SLACK
# The worst over every path group, at one corner.
proc worst_slack {delay corner} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no $delay paths at the $corner corner"
  }
  return $worst
}

proc corner_slacks {} {
  set slacks {}
  foreach corner {slow fast} {
    dict set slacks setup $corner [worst_slack max $corner]
    dict set slacks hold $corner [worst_slack min $corner]
  }
  return $slacks
}

# LAYOUT STATE
# Every cell but the fillers, with its master and place, and every signal
# net with the pins on it and the state of their cells. A net whose entry
# changes has lost or gained a pin, or a pin of it has moved.
proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} {
      dict set state [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $state
}

proc net_state {} {
  set state {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [lmap bterm [$net getBTerms] {$bterm getName}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

# Names that are new in the second state or differ from the first.
proc changed_names {before after} {
  set names {}
  dict for {name value} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $value} {
      lappend names $name
    }
  }
  return $names
}

# PLACE THE CHANGED CELLS
# Every other cell is locked for the legalizer and released afterwards, so
# that the routed neighbours keep their places.
proc place_changed {names} {
  set changed {}
  foreach name $names {
    dict set changed $name 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Signal nets of two pins or more that have no wire. Repair takes the wires
# off some nets that it tried and left as they were, so these are the nets
# that detailed routing will route, not only the changed ones.
proc unwired_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
        && [$net getITermCount] + [$net getBTermCount] > 1} {
      lappend names [$net getName]
    }
  }
  return $names
}

proc destroy_wires {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

proc violation_count {report} {
  if {![file exists $report]} {
    error "no router report $report"
  }
  set channel [open $report]
  set count [regexp -all {violation type} [read $channel]]
  close $channel
  return $count
}

# CHANGES
# Each changed cell and rerouted net is listed in the report, and the counts
# are returned.
proc list_changes {report cells_before cells_after nets} {
  set counts {added 0 resized 0 moved 0 removed 0 rerouted 0}
  set channel [open $report w]
  foreach name [changed_names $cells_before $cells_after] {
    set master [lindex [dict get $cells_after $name] 0]
    if {![dict exists $cells_before $name]} {
      set kind added
    } elseif {[lindex [dict get $cells_before $name] 0] ne $master} {
      set kind resized
      set master "[lindex [dict get $cells_before $name] 0] -> $master"
    } else {
      set kind moved
    }
    dict incr counts $kind
    puts $channel "$kind $master $name"
  }
  dict for {name state} $cells_before {
    if {![dict exists $cells_after $name]} {
      dict incr counts removed
      puts $channel "removed [lindex $state 0] $name"
    }
  }
  foreach name $nets {
    dict incr counts rerouted
    puts $channel "rerouted $name"
  }
  close $channel
  return $counts
}

proc print_summary {changes before after violations antennas_before antennas_after seconds} {
  dict with changes {
    puts "eco: $added cells added, $resized resized, $moved moved, $removed removed, $rerouted nets rerouted"
  }
  foreach check {setup hold} {
    foreach corner {slow fast} {
      puts [format "eco: %s %s %+.3f -> %+.3f ns" $check $corner \
        [dict get $before $check $corner] [dict get $after $check $corner]]
    }
  }
  if {[dict get $changes rerouted] == 0} {
    set violations "none, nothing rerouted"
  }
  puts "eco: router violations $violations, antenna violations $antennas_before -> $antennas_after"
  puts "eco: [expr {round($seconds)}] s"
}
