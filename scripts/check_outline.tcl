set project [file dirname [file dirname [file normalize [info script]]]]
set results $project/build/flow/results/asap7/pme/base
set database [expr {[info exists ::env(OUTLINE_ODB)] ? $::env(OUTLINE_ODB) : "$results/2_floorplan.odb"}]
set final [expr {[info exists ::env(OUTLINE_FINAL_ODB)] ? $::env(OUTLINE_FINAL_ODB) : "$results/6_final.odb"}]
set aspect_target 1.6
set aspect_tolerance 0.01
set utilization_target 0.52
set utilization_tolerance 0.005
# The outline keeps its size from RTL freeze (52.2%), and the logic added after the freeze takes the cells to 52.7%.
set utilization_above 0.01

# Each database is read into a database of its own, so the floorplan and the final outline can be measured in one
# session.
proc measure {file} {
  if {![file exists $file]} {
    error "$file not found"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $file} message]} {
    error "$file: $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    error "$file holds no block"
  }
  set block [$chip getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set figures [dict create file $file]
  foreach {name rect} [list die [$block getDieArea] core [$block getCoreArea]] {
    set width [expr {double([$rect dx]) / $dbu}]
    set height [expr {double([$rect dy]) / $dbu}]
    if {$width <= 0 || $height <= 0} {
      error "$file has an empty $name area"
    }
    dict set figures $name [list $width $height [expr {$width * $height}] [expr {$width / $height}]]
  }

  # AREA BY KIND
  # Taps are added after the outline is sized and fill only closes the gaps at the end, so neither counts.
  set area [dict create cells 0.0 macros 0.0]
  set count [dict create cells 0 macros 0 taps 0 fill 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set spacer [expr {$type eq "CORE_SPACER" || [string match ENDCAP* $type]}]
    set kind [expr {[$master isBlock] ? "macros" : $type eq "CORE_WELLTAP" ? "taps" : $spacer ? "fill" : "cells"}]
    dict incr count $kind
    if {$kind in {cells macros}} {
      set instance_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      dict set area $kind [expr {[dict get $area $kind] + $instance_area}]
    }
  }
  dict set figures area $area
  dict set figures count $count
  set core_area [lindex [dict get $figures core] 2]
  dict set figures utilization [expr {([dict get $area cells] + [dict get $area macros]) / $core_area}]
  odb::dbDatabase_destroy $db
  return $figures
}

proc show {label figures} {
  puts "$label: read [dict get $figures file]"
  foreach name {die core} {
    lassign [dict get $figures $name] width height area aspect
    puts [format "  %-4s %8.3f x %8.3f um, %9.1f um2, aspect %.4f" $name $width $height $area $aspect]
  }
  set count [dict get $figures count]
  puts [format "  cells %.1f um2 (%d), macros %.1f um2 (%d), %d taps and %d fill cells left out" \
    [dict get $figures area cells] [dict get $count cells] [dict get $figures area macros] [dict get $count macros] \
    [dict get $count taps] [dict get $count fill]]
  puts [format "  utilization %.2f%% of the core" [expr {100 * [dict get $figures utilization]}]]
}

# FROZEN OUTLINE
if {[catch {measure $database} figures]} {
  puts "FAIL: $figures"
  exit 1
}
show check_outline $figures
set failures 0
set aspect [lindex [dict get $figures core] 3]
if {abs($aspect / $aspect_target - 1) <= $aspect_tolerance} {
  puts [format "pass: core aspect ratio %.4f (%.1f within %.0f%%)" $aspect $aspect_target \
    [expr {100 * $aspect_tolerance}]]
} else {
  puts [format "FAIL: core aspect ratio %.4f is more than %.0f%% off %.1f" $aspect \
    [expr {100 * $aspect_tolerance}] $aspect_target]
  incr failures
}
set utilization [dict get $figures utilization]
if {$utilization >= $utilization_target - $utilization_tolerance && $utilization <= $utilization_target + $utilization_above} {
  puts [format "pass: utilization %.2f%% (%.0f%%, %.1f points below to %.1f above)" [expr {100 * $utilization}] \
    [expr {100 * $utilization_target}] [expr {100 * $utilization_tolerance}] [expr {100 * $utilization_above}]]
} else {
  puts [format "FAIL: utilization %.2f%% is outside %.0f%% (%.1f points below to %.1f above)" [expr {100 * $utilization}] \
    [expr {100 * $utilization_target}] [expr {100 * $utilization_tolerance}] [expr {100 * $utilization_above}]]
  incr failures
}

# FINAL DATABASE
# Repair and clock tree buffers raise the utilization after the floorplan, so the final figure is printed and not
# judged. Before routing there is no final database, which is noted only.
if {[file normalize $final] ne [file normalize $database]} {
  if {![file exists $final]} {
    puts "note: $final not found, no final utilization"
  } elseif {[catch {measure $final} final_figures]} {
    puts "FAIL: $final_figures"
    incr failures
  } else {
    show final $final_figures
  }
}

if {$failures} {
  puts "check_outline: $failures checks failed"
  exit 1
}
puts "check_outline: all checks passed"
