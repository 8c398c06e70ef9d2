set project [file dirname [file dirname [file normalize [info script]]]]
set results $project/build/flow/results/asap7/pme/base
set database [expr {[info exists ::env(VT_ODB)] ? $::env(VT_ODB) : "$results/6_final.odb"}]
set slvt_limit 0.32

if {![file exists $database]} {
  puts "FAIL: $database not found"
  exit 1
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL: $database holds no block"
  exit 1
}
puts "check_vt: read $database"

# COUNT BY FLAVOUR
# Taps, fillers and decaps (LEF classes CORE WELLTAP and CORE SPACER) carry a flavour suffix but no logic, so they
# are left out of the share. Tie cells are counted.
set counts [dict create L 0 R 0 SL 0]
set excluded [dict create taps 0 fill 0 macros 0]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    dict incr excluded macros
  } elseif {$type eq "CORE_WELLTAP"} {
    dict incr excluded taps
  } elseif {$type eq "CORE_SPACER" || [string match ENDCAP* $type]} {
    dict incr excluded fill
  } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  } else {
    lappend unknown "[$inst getName] ([$master getName])"
  }
}
set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
puts [format "cells: %d counted, %d taps, %d fill and decap, %d macros left out" $cells \
  [dict get $excluded taps] [dict get $excluded fill] [dict get $excluded macros]]
foreach {flavour name} {L LVT R RVT SL SLVT} {
  set count [dict get $counts $flavour]
  puts [format "  %-5s %7d  %5.1f%%" $name $count [expr {$cells ? 100.0 * $count / $cells : 0.0}]]
}

# VERDICT
if {[llength $unknown]} {
  puts "FAIL: [llength $unknown] cells with no LVT, RVT or SLVT suffix: [lrange $unknown 0 4]"
  exit 1
}
if {$cells == 0} {
  puts "FAIL: no standard cells in $database"
  exit 1
}
set share [expr {double([dict get $counts SL]) / $cells}]
if {$share > $slvt_limit} {
  puts [format "FAIL: SLVT share %.1f%% is above %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_limit}]]
  exit 1
}
puts [format "pass: SLVT share %.1f%% (at most %.0f%%)" [expr {100 * $share}] [expr {100 * $slvt_limit}]]
