source [file dirname [info script]]/spine.tcl

read_db $::env(SPINE_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
lassign [spine_extent] spine_x0 spine_x1
set die [$block getDieArea]
set spine_area [expr {double($spine_x1 - $spine_x0) * ([$die yMax] - [$die yMin])}]

# CELL AREA IN THE SPINE
# Every placed standard cell counts, taps and repair buffers included, by
# the part of its outline that lies inside the spine.
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set overlap [expr {min([$box xMax], $spine_x1) - max([$box xMin], $spine_x0)}]
  if {$overlap <= 0} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + double($overlap) * ([$box yMax] - [$box yMin])}]
}
puts [format "spine: %.2f x %.2f um, %d cells, %.1f um2 of cells, utilization %.2f%%" \
  [expr {double($spine_x1 - $spine_x0) / $units}] [expr {double([$die yMax] - [$die yMin]) / $units}] \
  $cells [expr {$cell_area / $units / $units}] [expr {100.0 * $cell_area / $spine_area}]]

# WHERE THE FLAG COUNTERS SIT
# The mean location of each group's flops, against the steering, the merge
# and the rest of the registers.
set groups {
  tile_counters {u_registers.tile_(input|range)_count}
  unit_counters {u_registers.(accepted|discarded|input_flagged|range_flagged)_count}
  other_registers {u_registers\.}
  ingress {u_ingress\.}
  egress {u_egress\.}
}
foreach {name pattern} $groups {
  set count 0
  set x 0.0
  set y 0.0
  foreach inst [$block getInsts] {
    if {![regexp "^$pattern" [$inst getName]] || ![[$inst getMaster] isSequential]} {
      continue
    }
    if {[info exists taken([$inst getName])]} {
      continue
    }
    set taken([$inst getName]) 1
    lassign [$inst getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
    incr count
  }
  if {$count == 0} {
    puts [format "%-16s    0 flops" $name]
    continue
  }
  puts [format "%-16s %4d flops, mean location (%.1f, %.1f) um" $name $count \
    [expr {$x / $count / $units}] [expr {$y / $count / $units}]]
}
