# REGISTERS BY NAME
# Registers keep their RTL names through synthesis and layout, followed by a
# suffix that names the flop kind. The database keeps the brackets of a bit
# escaped.
proc register_cell {name} {
  set stored [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
  set pattern "[string map [list "\\" "\\\\" "\[" "\\\[" "\]" "\\\]" * "\\*" ? "\\?"] $stored]\$*"
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 91 "[llength $found] cells hold the register $name"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 92 "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CELL FUNCTIONS
# Output functions of the standard cells, as the slow Liberty gives them.
proc read_cell_functions {} {
  set ::cell_functions {}
  set channel [open $::platform_dir/lib/[dict get $::cell_liberty slow]]
  set cell ""
  set pin ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell]} {
      continue
    }
    if {[regexp {^\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> pin]} {
      continue
    }
    if {[regexp {^\s*function\s*:\s*"([^"]+)"} $line -> function]} {
      dict set ::cell_functions $cell $pin $function
    }
  }
  close $channel
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The registers and ports that a net depends on, through logic only.
proc net_support {net {depth 12}} {
  set name [$net getName]
  if {[info exists ::support_memo($name)]} {
    return $::support_memo($name)
  }
  set driver [driver_iterm $net]
  if {$driver eq ""} {
    return [list "port:[$net getName]"]
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || $depth == 0} {
    return [list [$inst getName]]
  }
  set support {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend support {*}[net_support [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  set ::support_memo($name) [lsort -unique $support]
  return $::support_memo($name)
}

# The value of a net with the given registers' outputs set, read from the
# cells' Liberty functions. A register's inverted output reads inverted.
proc net_value {net registers} {
  set driver [driver_iterm $net]
  set inst [$driver getInst]
  set pin [[$driver getMTerm] getName]
  if {[dict exists $registers [$inst getName]]} {
    set value [dict get $registers [$inst getName]]
    return [expr {[string match *_N $pin] ? !$value : $value}]
  }
  if {[[$inst getMaster] isSequential]} {
    error "register [$inst getName] has no value"
  }
  array set input {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set input([[$iterm getMTerm] getName]) [net_value [$iterm getNet] $registers]
    }
  }
  set function [dict get $::cell_functions [[$inst getMaster] getName] $pin]
  regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$input(&)} function
  return [expr [string map {* && + ||} $function]]
}

# The nets in a pin's fan-in, nearest first, down to the given depth.
proc fanin_nets {inst pin depth} {
  set nets [list [pin_net $inst $pin]]
  set level $nets
  for {set step 1} {$step < $depth} {incr step} {
    set next {}
    foreach net $level {
      set driver [driver_iterm $net]
      if {$driver eq "" || [[[$driver getInst] getMaster] isSequential]} {
        continue
      }
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ni $nets} {
          lappend nets [$iterm getNet]
          lappend next [$iterm getNet]
        }
      }
    }
    set level $next
  }
  return $nets
}

# The nearest net in a pin's fan-in that depends on exactly the given
# registers and equals the given expression of them for every value. The
# expression names the registers by their keys in the dictionary.
proc find_net_by_function {inst pin registers expression} {
  set cells {}
  dict for {key name} $registers {
    dict set cells [[register_cell $name] getName] $key
  }
  set wanted [lsort [dict keys $cells]]
  set keys [dict values $cells]
  foreach net [fanin_nets $inst $pin 6] {
    if {[net_support $net] ne $wanted} {
      continue
    }
    set equal 1
    for {set code 0} {$code < (1 << [llength $keys])} {incr code} {
      set values {}
      set bit 0
      dict for {cell key} $cells {
        set value [expr {($code >> $bit) & 1}]
        dict set values $cell $value
        set $key $value
        incr bit
      }
      if {[net_value $net $values] != [expr $expression]} {
        set equal 0
        break
      }
    }
    if {$equal} {
      return $net
    }
  }
  utl::error FLW 93 "no net in the fan-in of [$inst getName]/$pin equals $expression"
}

# SPARE GROUPS
# Spare cells are named spare_GROUP_INDEX_MASTER and their ties
# spare_GROUP_tieN. A group's place is that of its first tie.
proc spare_groups {} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_([0-9]+)_tie0$} [$inst getName] -> group]} {
      dict set groups $group place [$inst getLocation]
    } elseif {[regexp {^spare_([0-9]+)_[0-9]+_(.+)$} [$inst getName] -> group master]} {
      set cells {}
      if {[dict exists $groups $group cells]} {
        set cells [dict get $groups $group cells]
      }
      dict set groups $group cells [linsert $cells end $inst]
    }
  }
  return $groups
}

# The nearest group that is not yet used.
proc nearest_spare_group {x y} {
  set best ""
  set best_distance inf
  dict for {group entry} [spare_groups] {
    if {$group in $::spare_groups_used} {
      continue
    }
    lassign [dict get $entry place] gx gy
    set distance [expr {hypot($gx - $x, $gy - $y)}]
    if {$distance < $best_distance} {
      set best $group
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 94 "no spare group is left"
  }
  lappend ::spare_groups_used $best
  return $best
}

# A free spare cell of the given master in a group.
proc take_spare {group master} {
  foreach inst [dict get [spare_groups] $group cells] {
    if {[[$inst getMaster] getName] eq $master && [$inst getName] ni $::spare_cells_used} {
      lappend ::spare_cells_used [$inst getName]
      $inst setDoNotTouch 0
      return $inst
    }
  }
  utl::error FLW 95 "spare group $group has no free $master"
}

# Moves each named pin of a cell from its present net, a spare tie or a
# signal, to the net given after it.
proc connect_pins {inst args} {
  foreach {pin net} $args {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $old setDoNotTouch 0
      $iterm disconnect
    }
    $iterm connect $net
  }
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    utl::error FLW 96 "net $name exists already"
  }
  return $net
}
