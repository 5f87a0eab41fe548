# INPUTS
# A missing or unreadable input must fail, so every read is checked.
foreach variable {PLACED_DEF START_DEF LEVEL} {
  if {![info exists ::env($variable)]} {
    puts "FAIL environment: $variable is not set"
    exit 1
  }
}

source [file dirname [info script]]/common/platform.tcl
source [file dirname [info script]]/$::env(LEVEL)/settings.tcl

set failures 0
proc check {name ok detail} {
  puts [format "%-4s %-34s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# DESIGN
foreach file [list $::env(PLACED_DEF) $::env(START_DEF)] {
  if {![file readable $file]} {
    puts "FAIL input: cannot read $file"
    exit 1
  }
}
read_physical_views
read_timing_views
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# UTILIZATION AT THE START OF PLACEMENT
# Cells are counted from the database that placement started from, rows
# from the placed one: rows exist only outside the macros and their halos.
set start_area 0.0
set channel [open $::env(START_DEF)]
set in_components 0
while {[gets $channel line] >= 0} {
  if {[regexp {^COMPONENTS} $line]} {
    set in_components 1
  } elseif {[regexp {^END COMPONENTS} $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master ne "NULL" && ![$master isBlock]} {
      set start_area [expr {$start_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
}
close $channel
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set utilization [expr {$row_area > 0 ? $start_area / $row_area : 0}]
set utilization_detail [format "%.1f%% of %.0f um2 of rows (target %.0f%% +- %.0f)" [expr {100 * $utilization}] \
  $row_area [expr {100 * $utilization_target}] [expr {100 * $utilization_tolerance}]]
check utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] $utilization_detail
if {[info exists utilization_max]} {
  check "utilization ceiling" [expr {$utilization <= $utilization_max}] \
    [format "%.2f%% at most %.1f%%" [expr {100 * $utilization}] [expr {100 * $utilization_max}]]
}

# MACROS
# Every bank has its signal pins along one long edge of its own outline. The
# edge must face north or south, into a band free of other macros.
proc pin_edge {master} {
  set sum 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
      }
    }
  }
  return [expr {$count > 0 && $sum / $count < [$master getHeight] / 2.0 ? "bottom" : "top"}]
}

set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
set band [expr {round($band_min_height * $dbu)}]
set orientations {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  dict incr orientations $orient
  lassign [$inst getLocation] x y
  check "macro fixed" [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] "$name [$inst getPlacementStatus]"
  check "macro on grid" [expr {$x % 5 == 0 && $y % 5 == 0}] "$name at [microns $x] [microns $y]"
  check "macro in core" [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && \
    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] $name
  set clearance [microns [expr {[$core xMax] - [$box xMax]}]]
  check "macro away from spine" [expr {$clearance >= $spine_clearance}] \
    [format "%s %.1f um from the east core edge" $name $clearance]

  set edge [pin_edge [$inst getMaster]]
  set facings {R0,bottom south MX,bottom north R0,top north MX,top south}
  if {![dict exists $facings "$orient,$edge"]} {
    check "macro orientation" 0 "$name is $orient, its pins off a horizontal edge"
    continue
  }
  set facing [dict get $facings "$orient,$edge"]
  if {$facing eq "south"} {
    set front [list [$box xMin] [expr {[$box yMin] - $band}] [$box xMax] [$box yMin]]
  } else {
    set front [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $band}]]
  }
  lassign $front front_x0 front_y0 front_x1 front_y1
  set open [expr {$front_y0 >= [$core yMin] && $front_y1 <= [$core yMax]}]
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMin] < $front_x1 && [$other_box xMax] > $front_x0 && [$other_box yMin] < $front_y1 && [$other_box yMax] > $front_y0} {
      set open 0
    }
  }
  check "macro pins face a band" $open "$name $orient, pins $facing into [microns $band] um"
}
check "macro count" [expr {[llength $macros] == 6}] "[llength $macros] macros"
check "macro rows face each other" [expr {[dict exists $orientations R0] && [dict exists $orientations MX] && \
  [dict get $orientations R0] == [dict get $orientations MX]}] "$orientations"

# HALOS
set intrusions 0
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y1 [expr {[$box yMax] + $halo_y}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] < $x1 && [$cell_box xMax] > $x0 && [$cell_box yMin] < $y1 && [$cell_box yMax] > $y0} {
      incr intrusions
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0} {
      incr intrusions
    }
  }
}
check "macro halos" [expr {$intrusions == 0}] "$intrusions cells or rows within $macro_halo_x um east or west or $macro_halo_y um north or south of a macro"

# PINS
# R0 puts the spine to the east, so every pin touches the east edge, in the
# middle half of it, on a signal layer.
set pin_faults {}
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set quarter [expr {[$die dy] / 4}]
set clock_offset {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set shapes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr shapes
      set layer [[$box getTechLayer] getName]
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box xMax] != [$die xMax] || abs($centre - $middle) > $quarter || $layer ni {Metal3 Metal5}} {
        lappend pin_faults "$name ($layer at [microns [$box xMax]] [microns $centre])"
      }
      if {$name eq $pin_centre} {
        set clock_offset [microns [expr {abs($centre - $middle)}]]
      }
    }
  }
  if {$shapes == 0} {
    lappend pin_faults "$name (not placed)"
  }
}
check "pins on spine edge" [expr {[llength $pin_faults] == 0}] \
  "[llength $pin_faults] off the middle of the east edge [lrange $pin_faults 0 4]"
check "clock pin central" [expr {$clock_offset ne "" && $clock_offset < 1.0}] "$pin_centre [expr {$clock_offset eq {} ? {missing} : "$clock_offset um from the middle"}]"

# ROUTING LAYERS
set top_signal [lindex [split $signal_layers -] 1]
set top_level [[[ord::get_db] getTech] findLayer $top_signal]
set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {[[$shape getTechLayer] getRoutingLevel] > [$top_level getRoutingLevel]} {
      incr high_wires
    }
  }
}
check "signal layers" [expr {$signal_layers eq "Metal1-Metal5" && $high_wires == 0}] \
  "flow sets $signal_layers, $high_wires signal shapes above $top_signal"

# SCAN
# Buffers and inverters that repair put on scan nets are followed through,
# and each pin reached is given with the number of inversions before it.
proc repeater_kind {inst} {
  set master [[$inst getMaster] getName]
  if {![dict exists $::repeater_masters $master]} {
    set cell [lindex [get_lib_cells -quiet $master] 0]
    set kind none
    if {$cell ne "" && [get_property $cell is_buffer]} {
      set kind buffer
    } elseif {$cell ne "" && [get_property $cell is_inverter]} {
      set kind inverter
    }
    dict set ::repeater_masters $master $kind
  }
  return [dict get $::repeater_masters $master]
}
set repeater_masters {}

# A chain may end in an AND with the scan enable, which holds scan_out low in
# functional operation. The enable arrives through its buffer tree, so the AND
# is known by its output, which reaches a scan_out port through buffers alone.
proc gated_by_scan_enable {inst chain_pin} {
  if {![string match "sg13g2_and2_*" [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach reached [reached_pins [$iterm getNet]] {
      set pin [lindex $reached 0]
      if {[string match *dbBTerm* $pin] && [string match "$::scan_out_port\\\[*" [$pin getName]]} {
        return 1
      }
    }
  }
  return 0
}

proc reached_pins {net {inversions 0}} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list $bterm $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set kind [repeater_kind $inst]
    if {$kind eq "none" && [gated_by_scan_enable $inst $iterm]} {
      set kind buffer
    }
    if {$kind eq "none"} {
      lappend found [list $iterm $inversions]
      continue
    }
    foreach output [$inst getITerms] {
      if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        lappend found {*}[reached_pins [$output getNet] [expr {$inversions + ($kind eq "inverter")}]]
      }
    }
  }
  return $found
}

set plain_flops 0
set scan_masters [dict values $scan_flops]
set scan_cells {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[dict exists $scan_flops $master] && ![string match spare_* [$inst getName]]} {
    incr plain_flops
  }
  if {$master in $scan_masters} {
    dict set scan_cells [$inst getName] 0
  }
}
check "scan flops swapped" [expr {$plain_flops == 0 && [dict size $scan_cells] > 0}] \
  "[dict size $scan_cells] scan flops, $plain_flops flops without scan"

set enabled 0
foreach reached [reached_pins [[$block findBTerm $scan_enable] getNet]] {
  lassign $reached pin inversions
  if {[string match *dbITerm* $pin] && [[$pin getMTerm] getName] eq "SCE" && $inversions % 2 == 0 && \
      [dict exists $scan_cells [[$pin getInst] getName]]} {
    incr enabled
  }
}
check "scan enable" [expr {$enabled == [dict size $scan_cells]}] "$enabled of [dict size $scan_cells] SCE pins on $scan_enable"

set chain_lengths {}
set chain_faults 0
for {set c 0} {$c < $scan_chain_count} {incr c} {
  set net [[$block findBTerm "$scan_in_port\[$c\]"] getNet]
  set length 0
  set ended 0
  while {!$ended} {
    set next {}
    foreach reached [reached_pins $net] {
      set pin [lindex $reached 0]
      if {[string match *dbBTerm* $pin]} {
        if {[$pin getName] eq "$scan_out_port\[$c\]"} {
          set ended 1
        }
      } elseif {[[$pin getMTerm] getName] eq "SCD"} {
        lappend next [$pin getInst]
      }
    }
    if {$ended} {
      break
    }
    if {[llength $next] != 1 || ![dict exists $scan_cells [[lindex $next 0] getName]] || \
        [dict get $scan_cells [[lindex $next 0] getName]]} {
      incr chain_faults
      break
    }
    dict set scan_cells [[lindex $next 0] getName] 1
    incr length
    set net [[[lindex $next 0] findITerm Q] getNet]
  }
  lappend chain_lengths $length
}
set unchained [llength [lmap {name seen} $scan_cells {expr {$seen ? [continue] : $name}}]]
check "scan chains" [expr {$chain_faults == 0 && $unchained == 0 && \
  [tcl::mathfunc::max {*}$chain_lengths] - [tcl::mathfunc::min {*}$chain_lengths] <= 1}] \
  "lengths $chain_lengths, $chain_faults broken, $unchained flops in no chain"

puts [expr {$failures == 0 ? "floorplan check passed" : "floorplan check failed: $failures"}]
exit [expr {$failures == 0 ? 0 : 1}]
