source [file dirname [info script]]/../common/platform.tcl

read_physical_views
read_lef $::env(LANE_LEF)
read_def $::env(PICTURE_DEF)

# CHANGED NETS AND SPARES
# The nets that the change rewired are highlighted over the spine, with the
# spare cells it took.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set nets {}
set cells {}
foreach report $::env(PICTURE_CHANGES) {
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^rerouted (\S+)$} $line -> name]} {
      lappend nets $name
    } elseif {[regexp {^used (\S+)$} $line -> name]} {
      lappend cells $name
    }
  }
  close $channel
}
if {$nets eq {} || $cells eq {}} {
  error "no rerouted nets or used spares in $::env(PICTURE_CHANGES)"
}
set xmin inf
set ymin inf
set xmax 0
set ymax 0
foreach name $cells {
  set box [[$block findInst $name] getBBox]
  set xmin [expr {min($xmin, [$box xMin])}]
  set ymin [expr {min($ymin, [$box yMin])}]
  set xmax [expr {max($xmax, [$box xMax])}]
  set ymax [expr {max($ymax, [$box yMax])}]
}
foreach name $nets {
  gui::highlight_net $name 0
}
foreach name $cells {
  gui::highlight_inst $name 1
}

set margin [expr {120 * $dbu}]
set area [lmap value [list [expr {$xmin - $margin}] [expr {$ymin - $margin}] \
  [expr {$xmax + $margin}] [expr {$ymax + $margin}]] {expr {$value / double($dbu)}}]
# Every other net is hidden, so that the highlighted ones stand out over the
# cells.
set options {}
foreach layer {TopVia1 TopMetal1 TopVia2 TopMetal2} {
  lappend options -display_option [list Layers/$layer false]
}
foreach kind {Signal Clock Power Ground} {
  lappend options -display_option [list Nets/$kind false]
}
save_image -area $area -width 560 {*}$options $::env(PICTURE_FILE)
