# Each pass-through register goes into its band at the height of the pin that it serves, spread over the
# band's width, and detailed placement legalizes it there. The west band is band_width um from the west core
# edge, the east band likewise from the east edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band_width 10.0
set columns 6

proc port_of {inst} {
  foreach {pin way} {D back QN forward} {
    set net [[$inst findITerm $pin] getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
      foreach bterm [$net getBTerms] {
        if {[string match pt_* [$bterm getName]]} {
          return $bterm
        }
      }
      set next "NULL"
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {[[$cell getMaster] isSequential]} {
          continue
        }
        foreach iterm [$cell getITerms] {
          if {($way eq "back" && [$other isOutputSignal] && [$iterm isInputSignal])
              || ($way eq "forward" && [$other isInputSignal] && [$iterm isOutputSignal])} {
            set next [$iterm getNet]
          }
        }
      }
      set net $next
    }
  }
  return "NULL"
}

foreach {name lx} [list pass_through_west [$core xMin] pass_through_east [expr {[$core xMax] - round($band_width * $dbu)}]] {
  set group [$block findGroup $name]
  set step [expr {round($band_width * $dbu / $columns)}]
  set index 0
  foreach inst [$group getInsts] {
    set port [port_of $inst]
    if {$port eq "NULL"} {
      utl::error FLW 821 "bands: [$inst getName] reaches no pass-through pin"
    }
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    $inst setLocation [expr {$lx + ($index % $columns) * $step}] $y
    $inst setPlacementStatus PLACED
    incr index
  }
  puts "bands: $index registers moved into $name"
}
