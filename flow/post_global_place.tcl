# BAND REGIONS
# The pass-through registers are released for legalization, and an inclusive region holds each band's group
# there through every later step, while port, clock and hold buffers may still join it. The regions are made
# only now, because the global placer diverged (GPL-0305) with them in place.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band [expr {round(10.0 * $dbu)}]
foreach {name lx} [list pass_through_west [$core xMin] pass_through_east [expr {[$core xMax] - $band}]] {
  set group [$block findGroup $name]
  foreach inst [$group getInsts] {
    $inst setPlacementStatus PLACED
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $lx [$core yMin] [expr {$lx + $band}] [$core yMax]
  $region addGroup $group
}

source [file dirname [info script]]/clock_gate_split.tcl
source [file dirname [info script]]/scan_stitch.tcl
source [file dirname [info script]]/scan_enable_tree.tcl
