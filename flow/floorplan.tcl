set block [ord::get_db_block]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc fail {message} {
  utl::error FLW 801 "floorplan: $message"
}

set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]

# OUTLINE CHECK
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$cell_area / ($core_width * $core_height)}]
set aspect [expr {$core_width / $core_height}]
puts [format "floorplan: core %.2f x %.2f um, utilization %.2f%%, aspect %.3f" \
  $core_width $core_height [expr {100 * $utilization}] $aspect]
# The outline keeps its size from RTL freeze (52.2%). Logic added after the freeze, the lanes' blind reports,
# takes the cells to 52.7%, so up to a point above the target is accepted.
if {$utilization < $::env(CORE_UTILIZATION_TARGET) - 0.005 || $utilization > $::env(CORE_UTILIZATION_TARGET) + 0.01} {
  fail [format "utilization %.2f%% is off the target" [expr {100 * $utilization}]]
}
if {abs($aspect - $::env(CORE_ASPECT_TARGET)) > 0.01} {
  fail [format "aspect ratio %.3f is off the target" $aspect]
}

# MACROS BY ROLE
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc lane_of {inst} {
  if {![regexp {lane\D{0,2}(\d+)} [$inst getName] -> lane]} {
    fail "[$inst getName] names no lane"
  }
  return $lane
}

proc way_of {inst} {
  if {![regexp {way\D{0,2}(\d+)} [$inst getName] -> way]} {
    return 0
  }
  return $way
}

set tables [macros_of fakeregfile_64x64]
set dirty [macros_of fakeregfile_128x64]
set info [macros_of fakeram7_128x64]
if {[llength $tables] != 8 || [llength $dirty] != 4 || [llength $info] != 1} {
  fail "expected 8 table, 4 dirty and 1 info SRAM, found [llength $tables], [llength $dirty], [llength $info]"
}

set table_width [um [[[lindex $tables 0] getMaster] getWidth]]
set table_height [um [[[lindex $tables 0] getMaster] getHeight]]
set dirty_width [um [[[lindex $dirty 0] getMaster] getWidth]]
set dirty_height [um [[[lindex $dirty 0] getMaster] getHeight]]
set info_width [um [[[lindex $info 0] getMaster] getWidth]]
set info_height [um [[[lindex $info 0] getMaster] getHeight]]

# WIDTH CHECK
# Each SRAM has its pins on one side edge. Its channel of pin_channel um on that side takes the pin escapes and
# the hold buffers of its inputs.
set pin_channel 5.0
set band_width 10.0
set lane_width [expr {($core_width - 2 * $band_width) / 4}]
set pair_width [expr {2 * $table_width + 2 * $pin_channel}]
set south_row [expr {8 * $table_width + 8 * $pin_channel + 2 * $band_width}]
if {$south_row > $core_width || $pair_width > $lane_width} {
  fail [format "the south SRAM row with channels and bands needs %.1f um (%.1f a lane), the core is %.1f um wide" \
    $south_row $pair_width $core_width]
}
set north_row [expr {4 * $dirty_width + $info_width + 6 * $pin_channel + 1.0}]
if {$north_row > $core_width - 2 * $band_width} {
  fail [format "the north SRAM row needs %.1f um" $north_row]
}

# STRAP CLEARANCE
# A core M5 strap pair just outside a macro's halo leaves the rows between them reachable on M3 only around
# the pair's via stacks, and on M4 not at all, since the macro blocks M1 to M4. Closure runs 3 and 4 and a
# clean-checkout build of release 1.0 kept their last router violations beside a pair 0.18 um outside the
# halo of lane 0's dirty SRAM. Each macro group is therefore shifted by the least multiple of a site that
# leaves every pair either wholly inside a halo, where the SRAM grid takes its place, or strap_clearance um
# clear of it.
set ::strap_clearance 2.5
set ::halo $::env(MACRO_ROWS_HALO_X)
set ::m5_pitch $::env(GRID_M5_PITCH)
set ::m5_half [expr {0.312 + 0.072 / 2}]
set ::site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set ::strap_origin $core_lx

proc strap_clear {spans} {
  foreach span $spans {
    lassign $span lx ux
    set west [expr {$lx - $::halo}]
    set east [expr {$ux + $::halo}]
    set first [expr {int(floor(($west - $::strap_clearance - $::strap_origin) / $::m5_pitch)) - 1}]
    set last [expr {int(ceil(($east + $::strap_clearance - $::strap_origin) / $::m5_pitch)) + 1}]
    for {set k $first} {$k <= $last} {incr k} {
      set centre [expr {$::strap_origin + $::m5_pitch / 2 + $k * $::m5_pitch}]
      set low [expr {$centre - $::m5_half}]
      set high [expr {$centre + $::m5_half}]
      set inside [expr {$low >= $west && $high <= $east}]
      set clear [expr {$high <= $west - $::strap_clearance || $low >= $east + $::strap_clearance}]
      if {!$inside && !$clear} {
        return 0
      }
    }
  }
  return 1
}

proc clear_shift {spans what {signs {1 -1}}} {
  for {set step 0} {$step <= 200} {incr step} {
    foreach sign $signs {
      set shift [expr {$sign * $step * $::site_width}]
      set moved {}
      foreach span $spans {
        lappend moved [list [expr {[lindex $span 0] + $shift}] [expr {[lindex $span 1] + $shift}]]
      }
      if {[strap_clear $moved]} {
        puts [format "floorplan: %s shifted %.3f um for strap clearance" $what $shift]
        return $shift
      }
    }
  }
  fail "no shift within 200 sites leaves $what clear of the M5 straps"
}

# SOUTH ROW
# Two table SRAMs sit under each lane, way 0 mirrored so that both pin edges face the lane's centre line,
# where the lane's pipeline runs.
set south {}
foreach inst $tables {
  lappend south [list [lane_of $inst] [way_of $inst] [$inst getName]]
}
set south [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 $south]]]
for {set lane 0} {$lane < 4} {incr lane} {
  set pair [lsearch -all -inline -index 0 $south $lane]
  if {[llength $pair] != 2} {
    fail "lane $lane has [llength $pair] table SRAMs"
  }
  set centre [expr {$core_lx + $band_width + ($lane + 0.5) * $lane_width}]
  set west_x [expr {$centre - $pin_channel - $table_width}]
  set east_x [expr {$centre + $pin_channel}]
  set shift [clear_shift [list [list $west_x [expr {$west_x + $table_width}]] \
    [list $east_x [expr {$east_x + $table_width}]]] "lane $lane's table SRAMs"]
  place_macro -macro_name [lindex $pair 0 2] -orientation MY -location [list [expr {$west_x + $shift}] $core_ly]
  place_macro -macro_name [lindex $pair 1 2] -orientation R0 -location [list [expr {$east_x + $shift}] $core_ly]
}

# NORTH ROW
# The dirty SRAMs of lanes 0 and 1 face each other west of the info SRAM, and those of lanes 2 and 3 east
# of it, so the round read of migration_ctrl reaches all five from below the row's centre.
set dirty [lsort -command {apply {{a b} {expr {[lane_of $a] - [lane_of $b]}}}} $dirty]
set north [list \
  [lindex $dirty 0] MY 0 \
  [lindex $dirty 1] R0 [expr {2 * $pin_channel}] \
  [lindex $info 0] R0 [expr {2 * $pin_channel}] \
  [lindex $dirty 2] MY 1.0 \
  [lindex $dirty 3] R0 [expr {2 * $pin_channel}]]
# Macros less than a pin channel apart stand back to back and move as one. A unit moves only east, so that
# no channel narrows, and the row may end a few um east of the centre. Every channel between two units is at
# least two pin channels wide, since pdngen puts a strap pair on the centre line of a channel that no core
# strap crosses, and that pair must keep strap_clearance from both halos too.
set units {}
foreach {inst orientation gap} $north {
  if {[llength $units] && $gap < $pin_channel} {
    set unit [lindex $units end]
    dict lappend unit members [list $inst $orientation $gap]
    lset units end $unit
  } else {
    lappend units [dict create gap $gap members [list [list $inst $orientation 0]]]
  }
}
set x [expr {$core_lx + ($core_width - $north_row) / 2}]
foreach unit $units {
  set x [expr {$x + [dict get $unit gap]}]
  set spans {}
  set end $x
  foreach member [dict get $unit members] {
    lassign $member inst orientation gap
    set end [expr {$end + $gap}]
    lappend spans [list $end [expr {$end + [um [[$inst getMaster] getWidth]]}]]
    set end [expr {$end + [um [[$inst getMaster] getWidth]]}]
  }
  set shift [clear_shift $spans "[[lindex [dict get $unit members] 0 0] getName] in the north row" 1]
  foreach member [dict get $unit members] span $spans {
    lassign $member inst orientation
    set height [um [[$inst getMaster] getHeight]]
    place_macro -macro_name [$inst getName] -orientation $orientation \
      -location [list [expr {[lindex $span 0] + $shift}] [expr {$core_uy - $height}]]
  }
  set x [expr {$end + $shift}]
}

# PIN CHANNELS
# Soft blockages keep global placement out of each SRAM's pin channel. Hold and repair buffers are legalized
# there later, since only the global placer reads soft blockages.
set south_top $core_ly
set north_bottom $core_uy
set macro_spans {}
foreach inst [concat $tables $dirty $info] {
  set box [$inst getBBox]
  set lx [um [$box xMin]]
  set ux [um [$box xMax]]
  set ly [um [$box yMin]]
  set uy [um [$box yMax]]
  if {[$inst getOrient] eq "MY"} {
    create_blockage -region [list $ux $ly [expr {$ux + $pin_channel}] $uy] -soft
  } else {
    create_blockage -region [list [expr {$lx - $pin_channel}] $ly $lx $uy] -soft
  }
  lappend macro_spans [list $lx $ux [expr {$ly < ($core_ly + $core_uy) / 2 ? "south" : "north"}]]
  if {$ly < ($core_ly + $core_uy) / 2} {
    set south_top [expr {max($south_top, $uy)}]
  } else {
    set north_bottom [expr {min($north_bottom, $ly)}]
  }
}

# PASS-THROUGH BANDS
# Each band takes the first stage of the direction that enters there and the second stage of the one that
# leaves. The registers are recorded here as a group, and bands.tcl places them before global placement.
proc reaches {iterm way depth} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set found {}
  foreach bterm [$net getBTerms] {
    lappend found [$bterm getName]
  }
  if {$depth == 0} {
    return $found
  }
  foreach other [$net getITerms] {
    set inst [$other getInst]
    if {[[$inst getMaster] isSequential]} {
      continue
    }
    if {($way eq "back" && [$other isOutputSignal]) || ($way eq "forward" && [$other isInputSignal])} {
      foreach next [$inst getITerms] {
        if {($way eq "back" && [$next isInputSignal]) || ($way eq "forward" && [$next isOutputSignal])} {
          lappend found {*}[reaches $next $way [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

set west_band [odb::dbGroup_create $block pass_through_west]
set east_band [odb::dbGroup_create $block pass_through_east]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [$inst findITerm D] eq "NULL"} {
    continue
  }
  set sources [reaches [$inst findITerm D] back 3]
  set sinks [reaches [$inst findITerm QN] forward 3]
  if {[lsearch -glob $sources pt_h2m_in*] >= 0 || [lsearch -glob $sinks pt_m2h_out*] >= 0} {
    $west_band addInst $inst
  } elseif {[lsearch -glob $sources pt_m2h_in*] >= 0 || [lsearch -glob $sinks pt_h2m_out*] >= 0} {
    $east_band addInst $inst
  }
}
foreach band [list $west_band $east_band] {
  set count [llength [$band getInsts]]
  if {$count != 1152} {
    fail "[$band getName] has $count registers, not 2 x 576"
  }
  puts "floorplan: [$band getName] holds $count registers"
}

# PIN SLOTS
# A pin takes every second track of its layer. Slots keep 1 um clear of the centre line of each strap pair of
# the power grid on their own layer, and 0.5 um clear of the edges of the wide M6 pairs. West and east slots
# keep to the height between the macro rows on M4 and M6 alike. The SRAMs block M1 to M4, so over a macro row
# M6 is the only horizontal layer, and the lanes need all of it.
proc tracks {layer_name low high} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set coordinates [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
  set found {}
  foreach coordinate $coordinates {
    set value [um $coordinate]
    if {$value >= $low && $value <= $high} {
      lappend found $value
    }
  }
  set every_second {}
  foreach {value skipped} $found {
    lappend every_second $value
  }
  return $every_second
}

proc clear_of {slots centres half_width} {
  set kept {}
  foreach slot $slots {
    set free 1
    foreach centre $centres {
      if {abs($slot - $centre) < $half_width} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend kept $slot
    }
  }
  return $kept
}

proc outside {slots spans} {
  set kept {}
  foreach slot $slots {
    set free 1
    foreach span $spans {
      if {$slot > [lindex $span 0] - 0.5 && $slot < [lindex $span 1] + 0.5} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend kept $slot
    }
  }
  return $kept
}

proc strap_centres {low high pitch} {
  set centres {}
  for {set value [expr {$low + $pitch / 2}]} {$value < $high} {set value [expr {$value + $pitch}]} {
    lappend centres $value
  }
  return $centres
}

proc spread {slots count what} {
  set total [llength $slots]
  if {$count > $total} {
    fail "$what needs $count pin slots and has $total"
  }
  set picked {}
  for {set i 0} {$i < $count} {incr i} {
    lappend picked [lindex $slots [expr {int(($i + 0.5) * $total / $count)}]]
  }
  return $picked
}

proc tagged {slots layer} {
  set found {}
  foreach slot $slots {
    lappend found [list $slot $layer]
  }
  return $found
}

set m5_straps [strap_centres $core_lx $core_ux $::env(GRID_M5_PITCH)]
set m6_outline [expr {$::env(GRID_M6_PAIRS) * (2 * $::env(GRID_M6_WIDTH) + 0.096 + $::env(GRID_M6_PAIR_GAP)) - \
  $::env(GRID_M6_PAIR_GAP)}]
set m6_bottom [expr {$core_ly + $::env(GRID_M6_OFFSET) - $::env(GRID_M6_WIDTH) / 2}]
set m6_straps [strap_centres [expr {$m6_bottom + $m6_outline / 2 - $::env(GRID_M6_PITCH) / 2}] \
  $core_uy $::env(GRID_M6_PITCH)]
set m7_straps [strap_centres $core_lx $core_ux $::env(GRID_M7_PITCH)]
set south_spans {}
set north_spans {}
foreach span $macro_spans {
  lappend [lindex $span 2]_spans [lrange $span 0 1]
}

set m6_side [clear_of [tracks M6 [expr {$south_top + 1.0}] [expr {$north_bottom - 1.0}]] $m6_straps \
  [expr {$m6_outline / 2 + 0.5}]]
set m4_side [tracks M4 [expr {$south_top + 1.0}] [expr {$north_bottom - 1.0}]]
set m7_edge [clear_of [tracks M7 [expr {$core_lx + 0.5}] [expr {$core_ux - 0.5}]] $m7_straps 1.0]
set m5_edge [clear_of [tracks M5 [expr {$core_lx + 0.5}] [expr {$core_ux - 0.5}]] $m5_straps 1.0]
# South and north pins keep clear of the macros on both layers. A pin behind a macro reached its logic along
# the 2.16 um margin, whose few horizontal tracks overflowed most of all in the first routed pass.
set south_slots [lsort -real -index 0 [concat [tagged [outside $m7_edge $south_spans] M7] [tagged [outside $m5_edge $south_spans] M5]]]
set north_slots [lsort -real -index 0 [concat [tagged [outside $m7_edge $north_spans] M7] [tagged [outside $m5_edge $north_spans] M5]]]

# PORT ORDER
proc bits {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      set index [expr {[regexp {\[(\d+)\]$} $name -> bit] ? $bit : 0}]
      lappend found [list $index $name]
    }
  }
  set names {}
  foreach entry [lsort -integer -index 0 $found] {
    lappend names [lindex $entry 1]
  }
  return $names
}

proc within {slots low high} {
  set found {}
  foreach slot $slots {
    if {[lindex $slot 0] >= $low && [lindex $slot 0] <= $high} {
      lappend found $slot
    }
  }
  return $found
}

proc place_edge {names slots edge} {
  set tech [[ord::get_db] getTech]
  set die [[ord::get_db_block] getDieArea]
  foreach name $names slot [spread $slots [llength $names] "$edge edge ([lindex $names 0] ...)"] {
    lassign $slot position layer_name
    set layer [$tech findLayer $layer_name]
    set width [um [$layer getWidth]]
    set length [expr {max(0.3, [$layer getArea] / $width)}]
    switch $edge {
      west  { set location [list [um [$die xMin]] $position]; set size [list $length $width] }
      east  { set location [list [um [$die xMax]] $position]; set size [list $length $width] }
      south { set location [list $position [um [$die yMin]]]; set size [list $width $length] }
      north { set location [list $position [um [$die yMax]]]; set size [list $width $length] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
  }
}

# WEST AND EAST PINS
# Bit i of each direction takes the same slot on both edges, so that its run crosses the block straight. The
# two layers are filled to the same share of their slots.
set m6_count [expr {round(1152.0 * [llength $m6_side] / ([llength $m6_side] + [llength $m4_side]))}]
set m4_count [expr {1152 - $m6_count}]
puts "floorplan: pass-through pins on $m6_count of [llength $m6_side] M6 and $m4_count of [llength $m4_side] M4 slots"
set side_slots [lsort -real -index 0 [concat \
  [tagged [spread $m6_side $m6_count "M6 on the west and east edges"] M6] \
  [tagged [spread $m4_side $m4_count "M4 between the macro rows"] M4]]]
set west {}
set east {}
foreach h2m_in [bits pt_h2m_in*] m2h_out [bits pt_m2h_out*] h2m_out [bits pt_h2m_out*] m2h_in [bits pt_m2h_in*] {
  lappend west $h2m_in $m2h_out
  lappend east $h2m_out $m2h_in
}
place_edge $west $side_slots west
place_edge $east $side_slots east

# SOUTH PINS
# Each lane's ports sit over its own slice, lane 0 westmost, and the copy ports straddle the boundary of
# lanes 1 and 2.
set copy_ports [concat copy_req_valid [bits copy_req_data*] copy_req_ready copy_done_valid [bits copy_done_data*] copy_done_ready]
set copy_centre [expr {$core_lx + $band_width + 2 * $lane_width}]
set copy_half 5.0
place_edge $copy_ports [within $south_slots [expr {$copy_centre - $copy_half}] [expr {$copy_centre + $copy_half}]] south
for {set lane 0} {$lane < 4} {incr lane} {
  set low [expr {$core_lx + $band_width + $lane * $lane_width}]
  set high [expr {$low + $lane_width}]
  if {$lane == 1} {
    set high [expr {$copy_centre - $copy_half - 0.2}]
  } elseif {$lane == 2} {
    set low [expr {$copy_centre + $copy_half + 0.2}]
  }
  set ports [concat lane${lane}_req_valid [bits lane${lane}_req_hdr*] lane${lane}_rsp_valid [bits lane${lane}_rsp_hdr*]]
  place_edge $ports [within $south_slots $low $high] south
}

# NORTH PINS
# Acknowledgments enter in agent order west of the centre, where the reduction tree runs, and the commands
# and invalidations east of it. Clocks, resets and scan sit at the centre, between the two halves of the tree.
set acknowledgments {}
for {set agent 0} {$agent < 32} {incr agent} {
  lappend acknowledgments "ack_valid\[$agent\]"
  for {set bit [expr {8 * $agent}]} {$bit < 8 * $agent + 8} {incr bit} {
    lappend acknowledgments "ack_seq\[$bit\]"
  }
}
set control [concat clk_core rst_core_n scan_en test_mode [bits scan_in*] [bits scan_out*] clk_fab rst_fab_n]
set commands [concat cmd_req_valid [bits cmd_req_data*] cmd_req_ready cmd_cpl_valid [bits cmd_cpl_data*] cmd_cpl_ready]
set invalidations [concat [bits inv_credit*] inv_valid [bits inv_data*] [bits inv_mask*]]
place_edge [concat $acknowledgments $control $commands $invalidations] $north_slots north

# UNPLACED PORTS
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  fail "ports without a slot: [lrange $unplaced 0 9]"
}
