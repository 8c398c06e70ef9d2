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
# The core is rounded to whole sites and rows, and the margin is a multiple of both the row and the M4 pitch so
# that macros flush with the core keep their pins on track.
set utilization $::env(CORE_UTILIZATION_TARGET)
set aspect $::env(CORE_ASPECT_TARGET)
set margin $::env(CORE_MARGIN_UM)
set site_width 0.054
set row_height 0.270

set core_area [expr {($cell_area + $macro_area) / $utilization}]
set height [expr {round(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set width [expr {round($core_area / $height / $site_width) * $site_width}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%.1f um2)" \
  $cell_area $macro_area $width $height [expr {$width * $height}]]
