source [file dirname [info script]]/common/platform.tcl

read_physical_views
read_lef $::env(LANE_LEF)
read_def $::env(CHECK_DEF)

set failures 0
proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr ::failures
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# DIE
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
set area [expr {$die_width * $die_height}]
check {$aspect >= 1.330 && $aspect <= 1.337} [format "die aspect %.4f within 1.330 to 1.337" $aspect]
# Each product's frozen outline
set stages [expr {[info exists ::env(STAGES)] ? $::env(STAGES) : 2}]
set area_limit [dict get {2 4940000 1 4444875} $stages]
check {$area <= $area_limit} [format "die area %.0f um2 at most %d, the frozen outline" $area $area_limit]

# LANES
set expected {
  u_lane0 {R0   west north}
  u_lane1 {MY   east north}
  u_lane2 {MX   west south}
  u_lane3 {R180 east south}
}
set lane_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr lane_count
  }
}
check {$lane_count == 4} "four lane instances ($lane_count found)"

set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
foreach {name place} $expected {
  lassign $place orient side half
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    check 0 "$name exists"
    continue
  }
  set box [$inst getBBox]
  set boxes($name) $box
  check {[$inst getOrient] eq $orient} "$name orientation [$inst getOrient], expected $orient"
  check {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$name fixed ([$inst getPlacementStatus])"
  check {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0} "$name on the manufacturing grid"
  check {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]} \
    "$name inside the die"
  set west [expr {[$box xMin] + [$box xMax] < [$die xMin] + [$die xMax]}]
  set south [expr {[$box yMin] + [$box yMax] < [$die yMin] + [$die yMax]}]
  check {$west == ($side eq "west") && $south == ($half eq "south")} "$name in the $half-$side quarter"

  # Every signal pin of a lane lies on the edge that faces the spine.
  set facing 0
  set total 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    incr total
    set pin [$iterm getBBox]
    if {($side eq "west" && [$pin xMax] == [$box xMax]) || ($side eq "east" && [$pin xMin] == [$box xMin])} {
      incr facing
    }
  }
  check {$total > 0 && $facing == $total} "$name pins on its spine edge ($facing of $total)"
}

if {[array size boxes] != 4} {
  puts "FAIL lanes missing, channel and pin checks skipped"
  exit 1
}

# SPINE AND CHANNELS
set spine_x0 [expr {max([$boxes(u_lane0) xMax], [$boxes(u_lane2) xMax])}]
set spine_x1 [expr {min([$boxes(u_lane1) xMin], [$boxes(u_lane3) xMin])}]
check {$spine_x1 > $spine_x0} [format "spine %.2f um wide" [um [expr {$spine_x1 - $spine_x0}]]]

set channels [dict create \
  west [list [$die xMin] [$boxes(u_lane2) yMax] $spine_x0 [$boxes(u_lane0) yMin]] \
  east [list $spine_x1 [$boxes(u_lane3) yMax] [$die xMax] [$boxes(u_lane1) yMin]]]
dict for {side channel} $channels {
  lassign $channel x0 y0 x1 y1
  set height [um [expr {$y1 - $y0}]]
  check {$height > 0 && $height <= 30.0} [format "$side channel %.2f um, at most 30" $height]

  set soft 0
  foreach blockage [$block getBlockages] {
    set b [$blockage getBBox]
    if {[$blockage isSoft] && [$b yMin] <= $y0 && [$b yMax] >= $y1 && [$b xMin] < $x1 && [$b xMax] > $x0} {
      set soft 1
    }
  }
  check $soft "$side channel under a soft placement blockage"

  set logic {}
  foreach inst [$block getInsts] {
    set b [$inst getBBox]
    if {[$b xMax] > $x0 && [$b xMin] < $x1 && [$b yMax] > $y0 && [$b yMin] < $y1
        && ![string match sg13g2_buf_* [[$inst getMaster] getName]]
        && ![string match sg13g2_inv_* [[$inst getMaster] getName]]
        && ![string match spare_* [$inst getName]]} {
      lappend logic [$inst getName]
    }
  }
  check {[llength $logic] == 0} "$side channel holds repeaters and spares only ([llength $logic] other cells [lrange $logic 0 4])"
}

foreach name {u_lane0 u_lane1 u_lane2 u_lane3} {
  set covered 0
  foreach blockage [$block getBlockages] {
    set b [$blockage getBBox]
    if {![$blockage isSoft] && [$b xMin] <= [$boxes($name) xMin] && [$b xMax] >= [$boxes($name) xMax]
        && [$b yMin] <= [$boxes($name) yMin] && [$b yMax] >= [$boxes($name) yMax]} {
      set covered 1
    }
  }
  check $covered "$name under a hard placement blockage"
}

# PINS
set lowest [[[ord::get_db_tech] findLayer Metal2] getRoutingLevel]
set highest [[[ord::get_db_tech] findLayer Metal5] getRoutingLevel]
set misplaced {}
set off_layer {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  foreach pin $pins {
    foreach shape [$pin getBoxes] {
      set level [[$shape getTechLayer] getRoutingLevel]
      if {$level < $lowest || $level > $highest} {
        lappend off_layer $name
      }
    }
  }
  set b [$bterm getBBox]
  if {[string match in_* $name]} {
    lassign [dict get $channels west] x0 y0 x1 y1
    set ok [expr {[$b xMin] == [$die xMin] && [$b yMin] > $y0 && [$b yMax] < $y1}]
  } elseif {[string match out_* $name]} {
    lassign [dict get $channels east] x0 y0 x1 y1
    set ok [expr {[$b xMax] == [$die xMax] && [$b yMin] > $y0 && [$b yMax] < $y1}]
  } else {
    set ok [expr {[$b yMin] == [$die yMin] && [$b xMin] >= $spine_x0 && [$b xMax] <= $spine_x1}]
  }
  if {!$ok} {
    lappend misplaced $name
  }
}
check {[llength $misplaced] == 0} "ingress west, egress east, the rest south in the spine ([llength $misplaced] off [lrange $misplaced 0 4])"
check {[llength $off_layer] == 0} "signal pins on Metal2 to Metal5 ([llength $off_layer] off [lrange $off_layer 0 4])"

# ROUTING LAYERS
# Supply wires stay on Metal1 rails and the two top metals. Vias and the
# small fill patches of their stacks may use the layers between.
set supply_layers {Metal1 TopMetal1 TopMetal2}
set stray {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getWireShapeType] ne "DRCFILL" && [[$box getTechLayer] getName] ni $supply_layers} {
        lappend stray "[$net getName] [[$box getTechLayer] getName]"
      }
    }
  }
}
check {[llength $stray] == 0} "supply stripes on Metal1, TopMetal1 and TopMetal2 only ([llength [lsort -unique $stray]] others [lrange [lsort -unique $stray] 0 3])"

set text [read [open $::env(CHECK_DEF)]]
set nets_start [string first "\nNETS " $text]
set signal_top 0
if {$nets_start >= 0} {
  set nets [string range $text $nets_start [string first "\nEND NETS" $text $nets_start]]
  set signal_top [regexp {TopMetal|TopVia} $nets]
}
check {!$signal_top} "signal wires below TopMetal1"

# SCAN CHAINS
# Each top chain is traced from its scan input to its scan output. Between
# two flops the search goes through buffers and inverters that repair may
# have added, and at the end through the AND that holds scan_out low in
# functional operation.
proc next_scan_data {net scan_out} {
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets] > 0} {incr depth} {
    set further {}
    foreach net $nets {
      if {$scan_out in [lmap t [$net getBTerms] {$t getName}]} {
        return end
      }
      foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
          return $iterm
        }
        if {$pin eq "A" && [regexp {^sg13g2_(buf|and2|inv)_} $master]} {
          set output [[[$iterm getInst] findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]] getNet]
          if {$output ne "NULL"} {
            lappend further $output
          }
        }
      }
    }
    set nets $further
  }
  return broken
}

foreach index {16 17} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops 0
  set state broken
  while {$net ne "NULL" && $flops < 100000} {
    set state [next_scan_data $net "scan_out\[$index\]"]
    if {$state in {end broken}} {
      break
    }
    incr flops
    set net [[[$state getInst] findITerm Q] getNet]
  }
  check {$state eq "end" && $flops > 0} "chain $index from scan_in to scan_out through $flops flops"
}

set plain 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_dfrbp* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    incr plain
  }
}
check {$plain == 0} "every flop but the spares is a scan flop ($plain plain)"

if {$failures > 0} {
  puts "$failures checks failed"
  exit 1
}
puts "all checks passed"
