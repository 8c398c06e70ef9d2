# Each pass-through register is placed legally in its band before global placement, on the free site nearest
# to the height of the pin that it serves, and held FIRM there. The placer then sees the crossing nets from
# their real ends, and buffers them where they run. Placed after global placement instead, the registers
# left their placer buffers mid-core and pushed other logic into a strip beside each band.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band_width 10.0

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

set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set origin [$core xMin]
foreach {name low} [list pass_through_west [$core xMin] pass_through_east [expr {[$core xMax] - round($band_width * $dbu)}]] {
  set lx [expr {$origin + (($low - $origin + $site_width - 1) / $site_width) * $site_width}]
  set ux [expr {$low + round($band_width * $dbu)}]

  # ROWS
  # Macros cut the rows, so only the pieces that span the whole band are kept, one a height.
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $lx && [$box xMax] >= $ux} {
      lappend rows [list [$box yMin] $row]
    }
  }
  set rows [lsort -integer -unique -index 0 $rows]

  # OCCUPIED SITES
  # Tap cells and anything else already fixed in the band, as site intervals per row.
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] <= $lx || [$box xMin] >= $ux} {
      continue
    }
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y [$site getHeight]} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }

  # Sites are tried from the pin edge inward.
  set sites {}
  for {set x $lx} {$x < $ux} {incr x $site_width} {
    lappend sites $x
  }
  if {$name eq "pass_through_east"} {
    set sites [lreverse $sites]
  }

  # REGISTERS BY PIN HEIGHT
  set wanted {}
  foreach inst [[$block findGroup $name] getInsts] {
    set port [port_of [$inst findITerm D] back 4]
    if {$port eq "NULL"} {
      set port [port_of [$inst findITerm QN] forward 4]
    }
    if {$port eq "NULL"} {
      utl::error FLW 821 "bands: [$inst getName] reaches no pass-through pin"
    }
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    lappend wanted [list [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] $inst]
  }

  # SLOTS
  # Each register takes the first free span of its width in the nearest row, searched outward in height.
  set placed 0
  foreach entry [lsort -integer -index 0 $wanted] {
    lassign $entry pin_y inst
    set width [[$inst getMaster] getWidth]
    set home 0
    set index 0
    foreach entry $rows {
      if {abs([lindex $entry 0] - $pin_y) < abs([lindex $rows $home 0] - $pin_y)} {
        set home $index
      }
      incr index
    }
    set done 0
    for {set offset 0} {$offset < [llength $rows] && !$done} {incr offset} {
      foreach index [list [expr {$home + $offset}] [expr {$home - $offset - 1}]] {
        if {$index < 0 || $index >= [llength $rows]} {
          continue
        }
        set y [lindex $rows $index 0]
        set spans [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
        foreach x $sites {
          if {$x + $width > $ux} {
            continue
          }
          set free 1
          foreach span $spans {
            if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
              set free 0
              break
            }
          }
          if {$free} {
            set row [lindex $rows $index 1]
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            dict lappend taken $y [list $x [expr {$x + $width}]]
            set done 1
            incr placed
            break
          }
        }
        if {$done} {
          break
        }
      }
    }
    if {!$done} {
      utl::error FLW 822 "bands: no free site in $name for [$inst getName]"
    }
  }
  puts "bands: $placed registers placed in $name"
}

# BAND BLOCKAGES
# Soft blockages keep other logic out of the bands in global placement, so that the crossing nets reach
# their registers through cells of ordinary density. Filled to the placer's density, the bands and the
# strips beside them overflowed global routing (2,713 of 2,721 overflows there).
foreach low [list [$core xMin] [expr {[$core xMax] - round($band_width * $dbu)}]] {
  create_blockage -region [list [expr {$low / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {($low + round($band_width * $dbu)) / double($dbu)}] [expr {[$core yMax] / double($dbu)}]] -soft
}
