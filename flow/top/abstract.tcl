read_db $::env(PNR_DIR)/final.odb
set block [ord::get_db_block]

# ABSTRACT
# Pins from the layout, and every occupied layer blocked over the whole
# outline. The post-processing keeps that on Metal1 to Metal5, where the
# signals run, and puts the grid's own shapes in its place on the two top
# metals.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/bdu_top_raw.lef

# GRID SHAPES
# The top's supply wires and vias, and the pins of the lanes. The lanes'
# obstructions are left out: their abstract blocks the whole outline on
# TopMetal1, while their layout holds only the supply stripes of their pins
# there.
set top_metals {TopMetal1 TopMetal2}
set channel [open $::env(VIEWS_DIR)/bdu_top_grid.txt w]
puts $channel "units [$block getDbUnitsPerMicron]"

proc shape {source net layer x0 y0 x1 y1} {
  if {$layer in $::top_metals} {
    puts $::channel "$source $net $layer $x0 $y0 $x1 $y1"
  }
}

foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        shape wire $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      lassign [$box getViaXY] x y
      foreach part [$via getBoxes] {
        set layer [$part getTechLayer]
        if {$layer ne "NULL"} {
          shape via $name [$layer getName] [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
            [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]
        }
      }
    }
  }
}

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set name [expr {$net eq "NULL" ? "-" : [$net getName]}]
    foreach {layer rect} [concat {*}[$iterm getGeometries]] {
      shape [$inst getName] $name [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }
  }
}
close $channel
puts "abstract and grid shapes written"
