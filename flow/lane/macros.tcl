source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../common/stage.tcl
open_stage 1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc instances_of {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]]
}

# Positions go to the row and site grid of the core, downward unless asked.
proc on_rows {y {direction floor}} {
  set row_height 3.78
  set rows [expr {($y - $::core_y0) / $row_height}]
  set rows [expr {$direction eq "ceil" ? ceil($rows - 1e-6) : floor($rows + 1e-6)}]
  return [expr {$::core_y0 + $rows * $row_height}]
}
proc on_sites {x} {
  set site_width 0.48
  return [expr {$::core_x0 + ceil(($x - $::core_x0) / $site_width - 1e-6) * $site_width}]
}

# CORE
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# BANKS
set tables [instances_of $inverse_table_master]
set jacobians [instances_of $jacobian_master]
if {[llength $tables] != 4 || [llength $jacobians] != 2} {
  error "expected four $inverse_table_master and two $jacobian_master, found [llength $tables] and [llength $jacobians]"
}
lassign [master_size $inverse_table_master] table_width table_height
lassign [master_size $jacobian_master] jacobian_width jacobian_height

# Both bands share the height that the macros and the back gap leave.
set free_height [expr {$core_y1 - $core_y0 - 2 * $table_height - 2 * $jacobian_height - $back_gap}]
set band_height [expr {$free_height / 2.0}]

# INVERSE-TABLE ROWS
set west $core_x0
set east [on_sites [expr {$core_x0 + $table_width + $macro_gap}]]
set bottom_row $core_y0
set top_row [on_rows [expr {$core_y0 + $table_height + $band_height}]]
lassign $tables t0 t1 t2 t3
place_macro -macro_name $t0 -location [list $west $top_row] -orientation R0 -exact
place_macro -macro_name $t1 -location [list $east $top_row] -orientation R0 -exact
place_macro -macro_name $t2 -location [list $west $bottom_row] -orientation MX -exact
place_macro -macro_name $t3 -location [list $east $bottom_row] -orientation MX -exact

# JACOBIAN PAIR
set j1_row [on_rows [expr {$top_row + $table_height + $back_gap}] ceil]
set j0_row [on_rows [expr {$core_y1 - $jacobian_height}]]
lassign $jacobians j0 j1
place_macro -macro_name $j0 -location [list $west $j0_row] -orientation R0 -exact
place_macro -macro_name $j1 -location [list $west $j1_row] -orientation MX -exact

foreach name [concat $tables $jacobians] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %-40s %-3s %9.3f %9.3f %9.3f %9.3f" $name [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# HALOS
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# CHANNEL MOUTHS
# Global placement pulls the crossbar and stage logic into the east ends of the
# bands, where every bank's wires have to leave. Soft blockages keep the first
# placement out of them, and repair may still use them. The stage band ends
# at the Jacobian banks, west of the inverse-table column.
set table_east [expr {$east + $table_width}]
set jacobian_east [expr {$west + $jacobian_width}]
foreach {mouth_x low high} [list \
    $table_east [expr {$bottom_row + $table_height + $macro_halo_y}] [expr {$top_row - $macro_halo_y}] \
    $jacobian_east [expr {$j1_row + $jacobian_height + $macro_halo_y}] [expr {$j0_row - $macro_halo_y}]] {
  set mouth [odb::dbBlockage_create $block \
    [expr {round(($mouth_x - $mouth_depth) * $dbu)}] [expr {round($low * $dbu)}] \
    [expr {round(($mouth_x + $mouth_width) * $dbu)}] [expr {round($high * $dbu)}]]
  $mouth setSoft
}

# BAND WEST ENDS
# Between the west ends of the two bands the only upright way is the core
# margin, so where west_end_depth is set, soft blockages keep the first
# placement out of those ends as well.
if {$west_end_depth > 0} {
  foreach {low high} [list \
      [expr {$bottom_row + $table_height + $macro_halo_y}] [expr {$top_row - $macro_halo_y}] \
      [expr {$j1_row + $jacobian_height + $macro_halo_y}] [expr {$j0_row - $macro_halo_y}]] {
    set west_end [odb::dbBlockage_create $block \
      [expr {round($core_x0 * $dbu)}] [expr {round($low * $dbu)}] \
      [expr {round(($core_x0 + $west_end_depth) * $dbu)}] [expr {round($high * $dbu)}]]
    $west_end setSoft
  }
}

puts [format "bands: crossbar %.2f um, stages %.2f um" \
  [expr {$top_row - $bottom_row - $table_height}] [expr {$j0_row - $j1_row - $jacobian_height}]]
save_stage 2_macros
