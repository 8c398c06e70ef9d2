# NETS AND PLACES
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

proc locations {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $places
}

# LEGALIZATION
# Cells that kept their place and size are locked while the new and resized ones are legalized, so that
# only those move and few nets need new routes.
proc legalize_changed {places_before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places_before $name]
        && [lindex [dict get $places_before $name] 3] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  return [llength $locked]
}

# PIN ACCESS
# Detailed routing looks for the access of every pin on an unrouted net among the wires left in place, and
# stopped on pins of untouched cells whose nets repair had changed (DRT-1231): other nets' wires covered them
# on M1 and M2. Every wire on M1 or M2, or with a via from those layers, inside a cell with a pin on an
# unrouted net is therefore removed with its net, which is then routed again from its global route.
proc free_pin_access {} {
  set block [ord::get_db_block]
  set bin 5000
  set margin 100

  set cells [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $cells [$inst getName]]} {
        continue
      }
      set box [$inst getBBox]
      set bounds [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                       [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
      dict set cells [$inst getName] $bounds
      lassign $bounds x0 y0 x1 y1
      for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
        for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
          lappend grid($bx,$by) $bounds
        }
      }
    }
  }

  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set freed {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set hit 0
    $itr begin $wire
    while {!$hit && [$itr getNextPath $path]} {
      while {[$itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL" || [[$via getBottomLayer] getName] ni {M1 M2}} {
            continue
          }
        } elseif {[[$path_shape cget -layer] getName] ni {M1 M2}} {
          continue
        }
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        for {set bx [expr {$x0 / $bin}]} {!$hit && $bx <= $x1 / $bin} {incr bx} {
          for {set by [expr {$y0 / $bin}]} {!$hit && $by <= $y1 / $bin} {incr by} {
            if {![info exists grid($bx,$by)]} {
              continue
            }
            foreach bounds $grid($bx,$by) {
              lassign $bounds cx0 cy0 cx1 cy1
              if {$x0 < $cx1 && $x1 > $cx0 && $y0 < $cy1 && $y1 > $cy0} {
                set hit 1
                break
              }
            }
          }
        }
        if {$hit} {
          break
        }
      }
    }
    if {$hit} {
      lappend freed $net
    }
  }
  foreach net $freed {
    odb::dbWire_destroy [$net getWire]
  }
  puts "free_pin_access: [dict size $cells] cells with pins on unrouted nets, [llength $freed] more nets unrouted"
}
