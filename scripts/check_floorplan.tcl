set project [file dirname [file dirname [file normalize [info script]]]]
set results $project/build/flow/results/asap7/pme/base
set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$results/3_place.odb"}]
# After the clock tree the chains are restitched, and the placement's listing is kept beside the new one.
set chain_file [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) :
  [file exists $results/scan_chains_place.tsv] ? "$results/scan_chains_place.tsv" : "$results/scan_chains.tsv"}]
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc check {ok message} {
  if {$ok} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr ::failures
  }
}

proc setting {name} {
  set text [read [open $::project/flow/config.mk]]
  if {![regexp -line "^export $name\\s*=\\s*(.*)$" $text -> value]} {
    error "flow/config.mk sets no $name"
  }
  return [string trim $value]
}

set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]

# UTILIZATION AND ASPECT
# The outline was sized at exactly the target from the synthesized and scan-replaced netlist of the RTL freeze,
# and is fixed since. The logic added after the freeze, the lanes' blind reports, may take the synthesized cells
# up to a point above the target, as the floorplan stage accepts. Taps, port buffers, the scan-enable trees and
# the copies of split clock gates then add area, so the placed design may sit up to 4.5 points above the target
# and 1 below it. The split gates alone take about 1.1 points (some 1,400 copies of 0.26 um2).
set target [setting CORE_UTILIZATION_TARGET]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$area / $core_width / $core_height}]
check [expr {$utilization >= $target - 0.01 && $utilization <= $target + 0.045}] \
  [format "utilization %.1f%% (target %.0f%%, -1 to +4.5 points)" [expr {100 * $utilization}] [expr {100 * $target}]]
set aspect [expr {$core_width / $core_height}]
check [expr {abs($aspect - [setting CORE_ASPECT_TARGET]) <= 0.01}] [format "aspect ratio %.3f" $aspect]

# MACRO ROWS
set band_width 10.0
set lane_width [expr {($core_width - 2 * $band_width) / 4}]
set south {}
set north {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  set orient [$inst getOrient]
  if {$master eq "fakeregfile_64x64"} {
    regexp {lane\D{0,2}(\d+)} $name -> lane
    set lane_centre [expr {$core_lx + $band_width + ($lane + 0.5) * $lane_width}]
    set pin_edge [expr {$orient eq "MY" ? [um [$box xMax]] : [um [$box xMin]]}]
    set inside [expr {[um [$box xMin]] >= $lane_centre - $lane_width / 2 && [um [$box xMax]] <= $lane_centre + $lane_width / 2}]
    set facing [expr {$orient eq "MY" ? $pin_edge < $lane_centre : $pin_edge > $lane_centre}]
    check [expr {abs([um [$box yMin]] - $core_ly) < 0.1 && $orient in {R0 MY} && $inside && $facing}] \
      "$name in the south row under lane $lane, pins to the lane's centre ($orient)"
  } else {
    set centre [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set central [expr {abs($centre - ($core_lx + $core_ux) / 2) < $core_width / 4}]
    check [expr {abs([um [$box yMax]] - $core_uy) < 0.1 && $orient in {R0 MY} && $central}] \
      "$name in the north row near the centre ($orient)"
  }
}

# KEEP-OUTS
# No row, and so no legal cell, may enter a macro's halo, which is the row cut of the tap cell step. Cells
# are held to the halo too once placement is legal; global placement (CHECK_STAGE = global_place) is not.
set halo_x [expr {[setting MACRO_ROWS_HALO_X] - 0.01}]
set halo_y [expr {[setting MACRO_ROWS_HALO_Y] - 0.01}]
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_outs [list [$inst getName] [expr {[um [$box xMin]] - $halo_x}] [expr {[um [$box yMin]] - $halo_y}] \
      [expr {[um [$box xMax]] + $halo_x}] [expr {[um [$box yMax]] + $halo_y}]]
  }
}

proc in_keep_out {box} {
  foreach keep_out $::keep_outs {
    lassign $keep_out macro lx ly ux uy
    if {[um [$box xMax]] > $lx && [um [$box xMin]] < $ux && [um [$box yMax]] > $ly && [um [$box yMin]] < $uy} {
      return $macro
    }
  }
  return ""
}

set rows_inside {}
foreach row [$block getRows] {
  set macro [in_keep_out [$row getBBox]]
  if {$macro ne ""} {
    lappend rows_inside "[$row getName] near $macro"
  }
}
check [expr {[llength $keep_outs] == 13 && [llength $rows_inside] == 0}] \
  "no row in a macro halo ([llength $keep_outs] macros, [llength $rows_inside] rows inside: [lrange $rows_inside 0 2])"

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
if {$stage eq "global_place"} {
  puts "not judged: cells in macro halos, since global placement is not legal"
} else {
  set intruders {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      set macro [in_keep_out [$inst getBBox]]
      if {$macro ne ""} {
        lappend intruders "[$inst getName] near $macro"
      }
    }
  }
  check [expr {[llength $intruders] == 0}] "no cell in a macro halo ([llength $intruders] found: [lrange $intruders 0 2])"
}

foreach {group lx ux} [list pass_through_west $core_lx [expr {$core_lx + $band_width}] \
                            pass_through_east [expr {$core_ux - $band_width}] $core_ux] {
  set outside 0
  set members [[$block findGroup $group] getInsts]
  foreach inst $members {
    set box [$inst getBBox]
    if {[um [$box xMin]] < $lx - 0.01 || [um [$box xMax]] > $ux + 0.01} {
      incr outside
    }
  }
  check [expr {[llength $members] == 1152 && $outside == 0}] "$group: [llength $members] registers, $outside outside the band"
}

# POWER GRID
# Every supply strap takes a width from its layer's width table, which keeps M6 within the deck's 0.64 um and
# off the multiples of 64 nm. No M5 strap may run outside a macro's halo within 2.5 um of it, or across the
# halo's edge, where the rows between strap and macro have neither M3 around the via stacks nor M4 beside the
# macro.
proc width_table {layer} {
  set property [odb::dbStringProperty_find $layer LEF58_WIDTHTABLE]
  if {$property eq "NULL" || ![regexp {WIDTHTABLE\s+([0-9. ]+);} [$property getValue] -> widths]} {
    error "layer [$layer getName] has no width table"
  }
  return $widths
}

set illegal {}
set m5_straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      set name [$layer getName]
      if {$name ni {M5 M6 M7}} {
        continue
      }
      set width [um [expr {min([$box getDX], [$box getDY])}]]
      set widths [width_table $layer]
      set legal 0
      foreach allowed $widths {
        if {abs($width - $allowed) < 0.0005} {
          set legal 1
        }
      }
      if {!$legal} {
        lappend illegal [format "%s %s %.3f um at (%.2f, %.2f)" $net_name $name $width [um [$box xMin]] [um [$box yMin]]]
      }
      if {$name eq "M5"} {
        lappend m5_straps [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
      }
    }
  }
}
check [expr {[llength $illegal] == 0}] "supply straps on M5 to M7 in their width tables ([llength $illegal] not: [join [lrange $illegal 0 2] "; "])"

proc within_keep_out {strap} {
  lassign $strap lx ux ly uy
  foreach keep_out $::keep_outs {
    lassign $keep_out macro klx kly kux kuy
    if {$lx >= $klx - 0.01 && $ux <= $kux + 0.01 && $ly < $kuy && $uy > $kly} {
      return 1
    }
  }
  return 0
}

set crowded {}
foreach keep_out $keep_outs {
  lassign $keep_out macro lx ly ux uy
  foreach strap $m5_straps {
    lassign $strap slx sux sly suy
    if {$suy <= $ly || $sly >= $uy || [within_keep_out $strap]} {
      continue
    }
    if {($slx < $lx && $sux > $lx - 2.5) || ($sux > $ux && $slx < $ux + 2.5)} {
      lappend crowded [format "%s at x %.2f to %.2f, y %.2f to %.2f" $macro $slx $sux $sly $suy]
    }
  }
}
check [expr {[llength $crowded] == 0}] "no M5 strap within 2.5 um outside a macro halo ([llength $crowded] found: [join [lrange $crowded 0 2] "; "])"

# PINS
# Each port pattern names its edge and layers. West and east pins must lie between the macro rows.
set south_top $core_ly
set north_bottom $core_uy
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[um [$box yMin]] < ($core_ly + $core_uy) / 2} {
      set south_top [expr {max($south_top, [um [$box yMax]])}]
    } else {
      set north_bottom [expr {min($north_bottom, [um [$box yMin]])}]
    }
  }
}
set die [$block getDieArea]
set rules {
  pt_h2m_in* west {M4 M6}   pt_m2h_out* west {M4 M6}
  pt_h2m_out* east {M4 M6}  pt_m2h_in* east {M4 M6}
  lane* south {M5 M7}       copy_* south {M5 M7}
  cmd_* north {M5 M7}       inv_* north {M5 M7}       ack_* north {M5 M7}
  * any {M4 M5 M6 M7}
}
set wrong {}
set lane_spans [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set side [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
                  [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
  foreach {pattern edge layers} $rules {
    if {[string match $pattern $name]} {
      break
    }
  }
  if {($edge ne "any" && $side ne $edge) || $layer ni $layers || $side eq "inside"} {
    lappend wrong "$name ($side, $layer)"
  } elseif {$side in {west east} && ($y < $south_top || $y > $north_bottom)} {
    lappend wrong "$name ($layer beside a macro row)"
  }
  if {[regexp {^lane(\d)_} $name -> lane]} {
    dict lappend lane_spans $lane $x
  }
}
check [expr {[llength $wrong] == 0}] "every pin on its edge and layer ([llength $wrong] wrong: [lrange $wrong 0 3])"
set ordered 1
for {set lane 0} {$lane < 3} {incr lane} {
  set next [expr {$lane + 1}]
  if {[tcl::mathfunc::max {*}[dict get $lane_spans $lane]] >= [tcl::mathfunc::min {*}[dict get $lane_spans $next]]} {
    set ordered 0
  }
}
check $ordered "lane pins in lane order from the west"

# ROUTING LAYERS
set named {}
foreach file [concat [glob $project/flow/*.tcl] $project/flow/config.mk $project/Makefile [glob -nocomplain $project/constraints/*] \
                $project/build/platform/asap7/config.mk $project/build/platform/asap7/fastroute.tcl \
                $project/build/platform/asap7/setRC.tcl [glob $project/build/platform/asap7/openRoad/*.tcl] \
                [glob $project/build/platform/asap7/openRoad/pdn/*]] {
  if {[regexp {\m(M8|M9|V7|V8)\M} [read [open $file]]]} {
    lappend named [file tail $file]
  }
}
check [expr {[llength $named] == 0}] "no setting names M8, M9, V7 or V8 ([join $named {, }])"
set above {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getRoutingLevel] > 7} {
    lappend above [$layer getName]
  }
}
check [expr {[llength $above] == 0}] "no routing layer above M7 in the database ([join $above {, }])"

# SCAN CHAINS
proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
  }
  return ""
}

# Repair may buffer a long link, so a scan input is traced back through buffers to the flop that drives it.
proc scan_source {inst} {
  set net [[$inst findITerm SI] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

set chains [dict create]
set listing [open $chain_file]
gets $listing
while {[gets $listing line] >= 0} {
  lassign [split $line "\t"] chain clock position name
  dict lappend chains $chain [list $clock $name]
}
close $listing
set mixed {}
set lengths [dict create clk_core {} clk_fab {}]
dict for {chain members} $chains {
  set expected [expr {$chain < 14 ? "clk_core" : "clk_fab"}]
  set previous ""
  foreach member $members {
    lassign $member clock name
    set inst [$block findInst $name]
    if {$inst eq "NULL" || $clock ne $expected || [clock_root $inst] ne $expected} {
      lappend mixed "$chain:$name"
    } elseif {$previous ne "" && [scan_source $inst] ne [[$previous findITerm QN] getNet]} {
      lappend mixed "$chain:$name (not stitched to its predecessor)"
    }
    set previous $inst
  }
  dict lappend lengths $expected [llength $members]
}
check [expr {[dict size $chains] == 16 && [llength $mixed] == 0}] \
  "16 chains, each on its own clock ([llength $mixed] wrong: [lrange $mixed 0 2])"
dict for {clock counts} $lengths {
  check [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] <= 1}] "$clock chains balanced ($counts)"
}

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
