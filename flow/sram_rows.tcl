# SRAM ROWS
# The centre line of the south and of the north SRAM row, halfway between the lowest and the highest edge
# of the macros in each, in um from the die origin.
proc sram_row_centres {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
  set rows [dict create south {} north {}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [expr {[$box yMin] < $middle ? "south" : "north"}] [$box yMin] [$box yMax]
  }
  set centres {}
  foreach row {south north} {
    set edges [lsort -integer [dict get $rows $row]]
    if {[llength $edges] == 0} {
      utl::error FLW 871 "sram_rows: no macro in the $row row"
    }
    lappend centres [expr {([lindex $edges 0] + [lindex $edges end]) / 2.0 / $dbu}]
  }
  return $centres
}
