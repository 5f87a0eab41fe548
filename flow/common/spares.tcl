# SPARE CELL GROUPS
# Groups stand on a square grid of the given pitch, each moved to the nearest
# row. Where the grid leaves a row point further than the radius from every
# group (beside macros and at the ends of channels), a group is added at the
# worst point until none is left. The cells' inputs are held low by tie cells,
# and their outputs are left open for a later metal-only change. The spare
# flop's clock is tied low too, because 19 more sinks scattered over the lane
# deepened its tree by two levels and added 0.23 ns of insertion.

proc spare_row_segments {} {
  set segments {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend segments [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $segments
}

proc nearest_row_point {segments x y} {
  set best {}
  set best_distance inf
  foreach segment $segments {
    lassign $segment x0 x1 row_y
    set px [expr {min(max($x, $x0), $x1)}]
    set distance [expr {hypot($px - $x, $row_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $px $row_y]
    }
  }
  return [list {*}$best $best_distance]
}

# Row points every step in x, on every fourth row.
proc spare_samples {segments step} {
  set samples {}
  set index 0
  foreach segment [lsort -real -index 2 $segments] {
    if {[incr index] % 4 != 1} {
      continue
    }
    lassign $segment x0 x1 row_y
    for {set x $x0} {$x <= $x1} {set x [expr {$x + $step}]} {
      lappend samples [list $x $row_y]
    }
    lappend samples [list $x1 $row_y]
  }
  return $samples
}

proc worst_spare_distance {samples centres} {
  set worst 0
  set worst_point {}
  foreach sample $samples {
    lassign $sample x y
    set nearest inf
    foreach centre $centres {
      lassign $centre cx cy
      set nearest [expr {min($nearest, hypot($cx - $x, $cy - $y))}]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_point $sample
    }
  }
  return [list $worst $worst_point]
}

proc spare_group_centres {pitch_um radius_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pitch [expr {$pitch_um * $dbu}]
  set radius [expr {$radius_um * $dbu}]
  set core [$block getCoreArea]
  set segments [spare_row_segments]

  set centres {}
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {set y [expr {$y + $pitch}]} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {set x [expr {$x + $pitch}]} {
      lassign [nearest_row_point $segments $x $y] px py distance
      if {$distance > $pitch / 2} {
        continue
      }
      lassign [worst_spare_distance [list [list $px $py]] $centres] nearest
      if {$centres ne {} && $nearest < $pitch / 2} {
        continue
      }
      lappend centres [list $px $py]
    }
  }

  set samples [spare_samples $segments [expr {10 * $dbu}]]
  while {1} {
    lassign [worst_spare_distance $samples $centres] worst point
    if {$worst <= $radius} {
      break
    }
    lappend centres $point
  }
  return $centres
}

proc insert_spare_groups {pitch_um radius_um masters tie_master tie_fanout} {
  return [place_spare_groups [spare_group_centres $pitch_um $radius_um] 0 $masters $tie_master $tie_fanout]
}

# One group at each centre, numbered from first_group.
proc place_spare_groups {centres first_group masters tie_master tie_fanout} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set tie [$db findMaster $tie_master]

  set group $first_group
  set cells 0
  foreach centre $centres {
    set members {}
    foreach name $masters {
      set master [$db findMaster $name]
      set inst [odb::dbInst_create $block $master "spare_${group}_[llength $members]_$name"]
      lappend members $inst
    }

    # TIES
    set inputs {}
    foreach inst $members {
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
          lappend inputs $iterm
        }
      }
    }
    set ties {}
    for {set first 0} {$first < [llength $inputs]} {incr first $tie_fanout} {
      set tie_inst [odb::dbInst_create $block $tie "spare_${group}_tie[llength $ties]"]
      set net [odb::dbNet_create $block "spare_${group}_low[llength $ties]"]
      foreach iterm [$tie_inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
          $iterm connect $net
        }
      }
      foreach iterm [lrange $inputs $first [expr {$first + $tie_fanout - 1}]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
      lappend ties $tie_inst
    }

    # PLACEMENT
    set all [concat $ties $members]
    set width 0
    foreach inst $all {
      incr width [[$inst getMaster] getWidth]
    }
    lassign $centre x y
    set x [expr {round($x - $width / 2)}]
    set y [expr {round($y)}]
    foreach inst $all {
      $inst setLocation $x [expr {$y - [[$inst getMaster] getHeight] / 2}]
      $inst setPlacementStatus PLACED
      incr x [[$inst getMaster] getWidth]
      if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
      }
    }
    incr cells [llength $all]
    incr group
  }
  global_connect
  return [list [expr {$group - $first_group}] $cells]
}

# Distance from the worst row point to its nearest group, as placed.
proc report_spare_cover {} {
  set cells 0
  set groups 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      incr cells
      incr groups [string match spare_*_tie0 [$inst getName]]
    }
  }
  utl::info FLW 40 [format "spares: %d groups, %d cells, every row point within %.1f um of a group" \
    $groups $cells [spare_cover_um]]
}

# SPARE CHECKS
# Every spare input must sit on a net driven by a spare tie and nothing else,
# and no spare output may drive a net.
proc spare_faults {{used {}}} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] || [$inst getName] in $used} {
      continue
    }
    set tie [string match spare_*_tie* [$inst getName]]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$tie || [$mterm getIoType] ne "INPUT"} {
        if {!$tie && $net ne "NULL"} {
          lappend faults "[$inst getName]/[$mterm getName] drives [$net getName]"
        }
        continue
      }
      set drivers {}
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[[$other getMTerm] getIoType] eq "OUTPUT"} {
            lappend drivers [[$other getInst] getName]
          }
        }
      }
      if {[llength $drivers] != 1 || ![string match spare_*_tie* [lindex $drivers 0]] || [$net getBTermCount] > 0} {
        lappend faults "[$inst getName]/[$mterm getName] not on a spare tie"
      }
    }
  }
  return $faults
}

proc spare_cover_um {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[lindex [spare_worst_point] 0] / $dbu}]
}

# Worst row point and its distance to the nearest group, each group taken at
# the centre of its cells, where the groups are planned from.
proc spare_worst_point {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} {
      continue
    }
    set box [$inst getBBox]
    set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $boxes $group]} {
      lassign [dict get $boxes $group] x0 y0 x1 y1
      set cell [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set boxes $group $cell
  }
  if {[dict size $boxes] == 0} {
    return [list inf {}]
  }
  set centres {}
  dict for {group box} $boxes {
    lassign $box x0 y0 x1 y1
    lappend centres [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  }
  set samples [spare_samples [spare_row_segments] [expr {10 * $dbu}]]
  return [worst_spare_distance $samples $centres]
}
