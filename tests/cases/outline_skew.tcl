read_db $::env(FAULT_IN)
# The new rows run under cells placed for the old ones, which the row cut reports one row at a time.
suppress_message ODB 386
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set margin [expr {double([$core xMin]) / $dbu}]
set area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# Same core area at 1.4 to 1
set width [expr {sqrt($area * 1.4)}]
set height [expr {$area / $width}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
puts [format "outline_skew: core %.3f x %.3f um" $width $height]
write_db $::env(FAULT_OUT)
