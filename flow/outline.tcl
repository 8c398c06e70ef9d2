source [file dirname [info script]]/scan_replace.tcl

# CELL AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# The outline is the one of the RTL freeze, whole sites and rows, and RTL changes after the freeze move the
# utilization, which the floorplan holds to its target, rather than the outline. The margin is a multiple of
# both the row and the M4 pitch so that macros flush with the core keep their pins on track.
set margin $::env(CORE_MARGIN_UM)
set width $::env(CORE_WIDTH_UM)
set height $::env(CORE_HEIGHT_UM)

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%.1f um2)" \
  $cell_area $macro_area $width $height [expr {$width * $height}]]
