# Each pass-through register goes into its band at the height of the pin that it serves, spread over the
# band's width. An inclusive region then holds it there through legalization and every later step, while
# port, clock and hold buffers may still join it. The region is made only now, because the global placer
# diverged (GPL-0305) with it in place.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band_width 10.0
set columns 6

proc port_of {iterm way depth} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return "NULL"
  }
  foreach bterm [$net getBTerms] {
    if {[string match pt_* [$bterm getName]]} {
      return $bterm
    }
  }
  if {$depth == 0} {
    return "NULL"
  }
  foreach other [$net getITerms] {
    set cell [$other getInst]
    if {[[$cell getMaster] isSequential]} {
      continue
    }
    if {($way eq "back" && [$other isOutputSignal]) || ($way eq "forward" && [$other isInputSignal])} {
      foreach next [$cell getITerms] {
        if {($way eq "back" && [$next isInputSignal]) || ($way eq "forward" && [$next isOutputSignal])} {
          set found [port_of $next $way [expr {$depth - 1}]]
          if {$found ne "NULL"} {
            return $found
          }
        }
      }
    }
  }
  return "NULL"
}

foreach {name lx} [list pass_through_west [$core xMin] pass_through_east [expr {[$core xMax] - round($band_width * $dbu)}]] {
  set group [$block findGroup $name]
  set step [expr {round($band_width * $dbu / $columns)}]
  set index 0
  foreach inst [$group getInsts] {
    set port [port_of [$inst findITerm D] back 4]
    if {$port eq "NULL"} {
      set port [port_of [$inst findITerm QN] forward 4]
    }
    if {$port eq "NULL"} {
      utl::error FLW 821 "bands: [$inst getName] reaches no pass-through pin"
    }
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    $inst setLocation [expr {$lx + ($index % $columns) * $step}] $y
    $inst setPlacementStatus PLACED
    incr index
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $lx [$core yMin] [expr {$lx + round($band_width * $dbu)}] [$core yMax]
  $region addGroup $group
  puts "bands: $index registers moved into $name"
}
