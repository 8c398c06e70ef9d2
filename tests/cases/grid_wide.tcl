# Planted fault for the M6 strap split: a strap 1.5 um tall has no pair of halves within the deck's maximum
# width, so flow/grid_split.tcl must stop with FLW-0891.
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]

set net [$block findNet VDD]
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [$box getTechLayer] eq $m6} {
      set bottom [$box yMin]
      odb::dbSBox_create $swire $m6 [$box xMin] $bottom [$box xMax] [expr {$bottom + 1500}] [$box getWireShapeType] \
        [$box getDirection] 1500
      odb::dbSBox_destroy $box
      puts "grid_wide: VDD strap at y $bottom drawn 1.5 um tall"
      break
    }
  }
  break
}

source $::env(PROJECT_DIR)/flow/grid_split.tcl
puts "grid_wide: no error"
