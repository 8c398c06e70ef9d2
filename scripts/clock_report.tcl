set project [file dirname [file dirname [file normalize [info script]]]]
set results $project/build/flow/results/asap7/pme/base
set platform $project/build/platform/asap7
set database [expr {[info exists ::env(CLOCK_ODB)] ? $::env(CLOCK_ODB) : "$results/6_final.odb"}]
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "SS"}]
set mode [expr {[info exists ::env(CLOCK_MODE)] ? $::env(CLOCK_MODE) : "func"}]
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set listing [expr {[info exists ::env(CLOCK_LISTING)] ? $::env(CLOCK_LISTING) : ""}]
set clocks {clk_core clk_fab}

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# INPUTS
if {$corner ni {SS TT FF}} {
  fail "corner '$corner' is not SS, TT or FF"
}
if {$mode ni {func shift}} {
  fail "mode '$mode' is neither func nor shift"
}
set sdc $project/constraints/pme_$mode.sdc
set inputs [list $database $sdc]
if {$spef ne ""} {
  lappend inputs $spef
}
foreach file $inputs {
  if {![file exists $file]} {
    fail "$file not found"
  }
}

# LIBERTY
# The kit ships the FF library of the SIMPLE RVT cells under two dates, so one file is read for each family and
# flavour, the first in name order. The SRAM macros have one view only, which is read at every corner.
source $platform/liberty_suppressions.tcl
set libraries {}
set dates {}
foreach vt {LVT RVT SLVT} {
  set families {}
  foreach file [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*]] {
    set fields [split [file tail $file] _]
    set family [lindex $fields 1]
    if {![string match *FAKE* $file] && $family ni $families} {
      lappend families $family
      lappend libraries $file
      lappend dates "$family [lindex [split [lindex $fields 5] .] 0]"
    }
  }
  if {![llength $families]} {
    fail "no $vt Liberty at $corner in $platform/lib/NLDM"
  }
}
set srams {fakeregfile_64x64 fakeregfile_128x64 fakeram7_128x64}
foreach sram $srams {
  if {![file exists $platform/lib/NLDM/$sram.lib]} {
    fail "$platform/lib/NLDM/$sram.lib not found"
  }
  lappend libraries $platform/lib/NLDM/$sram.lib
}
foreach library $libraries {
  read_liberty $library
}

read_db $database
puts "clock_report: read $database"
puts "  corner $corner: [expr {[llength $libraries] - [llength $srams]}] cell libraries\
  asap7sc7p5t_FAMILY_{LVT,RVT,SLVT}_${corner}_nldm_DATE ([join [lsort -unique $dates] {, }])"
puts "  [llength $srams] SRAM views ([join $srams {, }]), one view each, the same at every corner"

# The functional SDC holds scan_en and test_mode at 0 only when SCAN_PORTS_FREE is unset, which the flow sets.
# The shift SDC holds both at 1 either way.
unset -nocomplain ::env(SCAN_PORTS_FREE)
read_sdc $sdc
set mode_name [dict get {func functional shift "scan shift"} $mode]
puts "  constraints $sdc, $mode_name mode"

# With SE or ENA of the kit's ICG cells held at 1, OpenSTA finds no sense from CLK to GCLK and drops the rising edge
# through the gate, so the sinks behind the clock gates would have no latency in shift mode. The gates are open in
# shift mode either way and their rise arc has no condition, so test_mode is left free. The slews are the same.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports test_mode]
  puts "  test_mode left free: held at 1, the timer drops the rising edge through the clock gates"
}
if {$spef ne ""} {
  read_spef $spef
  puts "  parasitics $spef"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "  parasitics estimated from placement (no SPEF given)"
}
set_propagated_clock [all_clocks]

# CLOCK TREES
# Each tree is walked from its port through buffers, inverters and clock gates to the pins it ends on. A gate that
# is none of these would hide the sinks behind it, so it is listed with the stray loads.
set tree_cells [dict create]
set stray {}
foreach clock $clocks {
  set port [get_ports $clock]
  set bterm [[ord::get_db_block] findBTerm $clock]
  if {![llength $port] || $bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no port $clock or no net on it"
  }
  set tree_pins($clock) [list $port]
  set sinks($clock,registers) {}
  set sinks($clock,srams) {}
  dict set tree_cells $clock [dict create buffers 0 inverters 0 gates 0 "dummy loads" 0]
  set frontier [list [list [get_nets [[$bterm getNet] getName]] 0]]
  while {[llength $frontier]} {
    set frontier [lassign $frontier next]
    lassign $next net inverted
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      lappend tree_pins($clock) $pin
      set inst [get_cells -of_objects $pin]
      set kind [expr {[get_property $inst is_clock_gate] ? "gates" : [get_property $inst is_buffer] ? "buffers" :
                      [get_property $inst is_inverter] ? "inverters" : ""}]
      if {[get_property $inst ref_name] in $srams} {
        lappend sinks($clock,srams) [list $pin $inverted]
      } elseif {$kind ne ""} {
        set driven 0
        foreach output [get_pins -of_objects $inst -filter "direction == output"] {
          lappend tree_pins($clock) $output
          set output_net [get_nets -of_objects $output]
          if {$output_net ne "NULL" && [llength $output_net]} {
            lappend frontier [list $output_net [expr {$inverted ^ ($kind eq "inverters")}]]
            incr driven
          }
        }
        # Clock tree synthesis balances branches with cells whose output is left open.
        if {!$driven} {
          set kind "dummy loads"
        }
        dict set tree_cells $clock $kind [expr {[dict get $tree_cells $clock $kind] + 1}]
      } elseif {[get_property $pin is_register_clock]} {
        lappend sinks($clock,registers) [list $pin $inverted]
      } else {
        lappend stray [get_full_name $pin]
      }
    }
  }
}

# UNREACHED SINKS
set reached {}
foreach {key members} [array get sinks] {
  foreach member $members {
    lappend reached [get_full_name [lindex $member 0]]
  }
}
set reached [lsort -unique $reached]
set missing {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {[get_property [get_cells -of_objects $pin] ref_name] ni $srams && [lsearch -sorted $reached $name] < 0} {
    lappend missing $name
  }
}
set macros {}
set macro_clock_pins {}
foreach sram $srams {
  lappend macros {*}[get_cells -filter "ref_name == $sram"]
}
foreach inst $macros {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_clock]} {
      lappend macro_clock_pins $pin
      if {[lsearch -sorted $reached [get_full_name $pin]] < 0} {
        lappend missing [get_full_name $pin]
      }
    }
  }
}
puts "  [llength $macros] SRAM macros with [llength $macro_clock_pins] clock pins,\
  [llength $sinks(clk_core,srams)] on clk_core and [llength $sinks(clk_fab,srams)] on clk_fab"
if {[llength $stray]} {
  puts "  note: [llength $stray] tree loads are neither sinks nor tree cells: [lrange $stray 0 4]"
}
if {[llength $missing]} {
  fail "no clock reaches [llength $missing] register or SRAM clock pins: [lrange $missing 0 4]"
}

# LATENCY AND SLEW
# Every sink is clocked on the rising edge at its pin. Latency is the late arrival of that edge, less the time of the
# edge at the port: the fall at half the period where the tree inverts. Slew is the larger of rise and fall.
proc latency {clock member} {
  lassign $member pin inverted
  set arrival [get_property $pin arrival_max_rise]
  set clocked [expr {[lsearch -exact [get_property $pin clocks] [get_clocks $clock]] >= 0}]
  if {![string is double -strict $arrival] || abs($arrival) > 1e9 || !$clocked} {
    fail "$clock reaches no edge at [get_full_name $pin]"
  }
  return [expr {$arrival - ($inverted ? [get_property [get_clocks $clock] period] / 2.0 : 0.0)}]
}

proc slew {pin} {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || abs($slew) > 1e9} {
    fail "no slew at [get_full_name $pin]"
  }
  return $slew
}

# The limits are given in seconds so that they hold whatever time unit the libraries use.
set unit [sta::unit_scale_abbrev_suffix time]
set low_limit [sta::time_sta_ui 60e-12]
set high_limit [sta::time_sta_ui 150e-12]

proc over {limit values} {
  set count 0
  foreach value $values {
    if {$value > $limit} {
      incr count
    }
  }
  return $count
}

proc row {clock group latencies slews} {
  if {![llength $latencies]} {
    return [format "  %-9s %-10s %6d %9s %9s %9s %9s %9s %9s %9s" $clock $group 0 - - - - - - -]
  }
  set low [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  set average [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  return [format "  %-9s %-10s %6d %9.1f %9.1f %9.1f %9.1f %9.1f %9d %9d" $clock $group [llength $latencies] $low \
    $average $high [expr {$high - $low}] [tcl::mathfunc::max {*}$slews] [over $::low_limit $slews] \
    [over $::high_limit $slews]]
}

# SINKS
set records {}
puts "\ncorner $corner, $mode_name mode: rising edge at the sinks, late arrival and slew ($unit)"
puts [format "  %-9s %-10s %6s %9s %9s %9s %9s %9s %9s %9s" clock sinks pins min average max skew "max slew" \
  "over 60" "over 150"]
foreach clock $clocks {
  set all_latencies {}
  set all_slews {}
  foreach {group label kind} {registers registers register srams SRAMs sram} {
    set latencies {}
    set slews {}
    foreach member $sinks($clock,$group) {
      set latency [latency $clock $member]
      set slew [slew [lindex $member 0]]
      lappend latencies $latency
      lappend slews $slew
      lappend records [list $clock [get_full_name [lindex $member 0]] $kind $latency $slew]
    }
    puts [row $clock $label $latencies $slews]
    lappend all_latencies {*}$latencies
    lappend all_slews {*}$slews
  }
  puts [row $clock both $all_latencies $all_slews]
  if {![llength $all_latencies]} {
    fail "$clock reaches no register or SRAM"
  }
}
foreach clock $clocks {
  set cells [dict get $tree_cells $clock]
  puts [format "  %s tree: %d buffers, %d inverters, %d clock gates, %d dummy loads" $clock [dict get $cells buffers] \
    [dict get $cells inverters] [dict get $cells gates] [dict get $cells "dummy loads"]]
}

# TREE SLEW
puts "\nslew at every pin of the trees: port, buffers, clock gates, dummy loads and sinks ($unit)"
puts [format "  %-9s %6s %9s %8s  %s" clock pins "max slew" "over 60" "worst pin"]
foreach clock $clocks {
  set worst_slew ""
  set worst_pin ""
  set slews {}
  foreach pin $tree_pins($clock) {
    set slew [slew $pin]
    lappend slews $slew
    if {$worst_slew eq "" || $slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "  %-9s %6d %9.1f %8d  %s" $clock [llength $slews] $worst_slew [over $low_limit $slews] $worst_pin]
}

# WORST SINKS
puts "\n10 sink clock pins with the largest slew ($unit)"
puts [format "  %-9s %-8s %8s %8s  %s" clock kind latency slew pin]
foreach record [lrange [lsort -real -decreasing -index 4 $records] 0 9] {
  lassign $record clock name kind latency slew
  puts [format "  %-9s %-8s %8.1f %8.1f  %s" $clock $kind $latency $slew $name]
}

# LISTING
if {$listing ne ""} {
  set channel [open $listing w]
  puts $channel [join [list clock pin kind latency_$unit slew_$unit] \t]
  foreach record [lsort -index 0 [lsort -index 1 $records]] {
    lassign $record clock name kind latency slew
    puts $channel [join [list $clock $name $kind [format %.1f $latency] [format %.1f $slew]] \t]
  }
  close $channel
  puts "\n  listing of [llength $records] sink clock pins: $listing"
}

# RESET RELEASE
# A reset pin that rises the lead (100 ps) before an edge at its clock port must release the synchronizer's first
# stage at that edge. The SDC bound ignores latency, so the release is timed again here with the capture latency
# counted: the path and the recovery time must fit within the lead plus the clock latency at the flop.
set lead [expr {[info exists ::env(RESET_LEAD)] ? $::env(RESET_LEAD) : 100}]
puts "\nreset release with a lead of $lead $unit before the edge at the clock port"
puts [format "  %-10s %9s  %s" port slack "endpoint"]
set late_release 0
foreach port {rst_core_n rst_fab_n} {
  set_max_delay $lead -from [get_ports $port]
  set ends [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 10 -endpoint_path_count 1]
  if {![llength $ends]} {
    fail "no timed path from $port"
  }
  foreach end $ends {
    set slack [get_property $end slack]
    if {![string is double -strict $slack] || abs($slack) > 1e9} {
      fail "no slack from $port to [get_full_name [get_property $end endpoint]]"
    }
    puts [format "  %-10s %9.1f  %s" $port $slack [get_full_name [get_property $end endpoint]]]
    if {$slack < 0} {
      incr late_release
    }
  }
  report_checks -from [get_ports $port] -path_delay max -format full_clock_expanded -digits 1
}
if {$late_release} {
  fail "$late_release synchronizer pins released later than the edge after the lead"
}
