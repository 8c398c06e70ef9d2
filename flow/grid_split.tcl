# M6 SUPPLY STRAPS
# The floorplan draws the M6 straps 0.864 um wide, which breaks the deck's maximum M6 width of 0.64 um
# (M6.W.2). Each strap is cut along its centre line into two straps 64 nm apart inside its own outline, so
# that no signal wire or spacing changes, and the V5 and V6 arrays on it lose the row of cuts in the gap.
# A strap width that is a multiple of 64 nm breaks M6.W.3, so the halves must not be one.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set m6 [$tech findLayer M6]
set max_width [expr {round(0.64 * $dbu)}]
set gap [expr {round(0.064 * $dbu)}]
set enclosure [expr {round(0.011 * $dbu)}]

# Vias on a wide strap
# A via whose M6 shape is taller than the limit gets a copy with two M6 shapes and without the cuts within
# the gap and the enclosure beside it.
proc split_via {block via m6 gap enclosure} {
  set name "[$via getName]_split"
  set split [$block findVia $name]
  if {$split ne "NULL"} {
    return $split
  }
  set split [odb::dbVia_create $block $name]
  set low [expr {-$gap / 2 - $enclosure}]
  set high [expr {$gap / 2 + $enclosure}]
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq $m6} {
      odb::dbBox_create $split $layer [$box xMin] [$box yMin] [$box xMax] [expr {-$gap / 2}]
      odb::dbBox_create $split $layer [$box xMin] [expr {$gap / 2}] [$box xMax] [$box yMax]
    } elseif {[$layer getType] eq "CUT" && [$box yMax] > $low && [$box yMin] < $high} {
      continue
    } else {
      odb::dbBox_create $split $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  return $split
}

set straps 0
set vias 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          continue
        }
        set wide 0
        foreach shape [$via getBoxes] {
          if {[$shape getTechLayer] eq $m6 && [$shape yMax] - [$shape yMin] > $max_width} {
            set wide 1
          }
        }
        if {!$wide} {
          continue
        }
        set origin [$box getViaXY]
        odb::dbSBox_create $swire [split_via $block $via $m6 $gap $enclosure] [lindex $origin 0] [lindex $origin 1] \
          [$box getWireShapeType]
        odb::dbSBox_destroy $box
        incr vias
      } elseif {[$box getTechLayer] eq $m6 && [$box yMax] - [$box yMin] > $max_width} {
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        set half [expr {$centre - $gap / 2 - [$box yMin]}]
        if {$half > $max_width || $half % round(0.064 * $dbu) == 0} {
          utl::error FLW 891 "M6 strap at y [$box yMin] of height [expr {[$box yMax] - [$box yMin]}] has no legal split"
        }
        odb::dbSBox_create $swire $m6 [$box xMin] [$box yMin] [$box xMax] [expr {$centre - $gap / 2}] \
          [$box getWireShapeType] [$box getDirection] $half
        odb::dbSBox_create $swire $m6 [$box xMin] [expr {$centre + $gap / 2}] [$box xMax] [$box yMax] \
          [$box getWireShapeType] [$box getDirection] $half
        odb::dbSBox_destroy $box
        incr straps
      }
    }
  }
}
puts "grid_split: $straps M6 straps cut in two, $vias vias replaced"
