set project [file dirname [file dirname [file normalize [info script]]]]
set results $project/build/flow/results/asap7/pme/base
set platform $project/build/platform/asap7
set database [expr {[info exists ::env(CLOCK_ODB)] ? $::env(CLOCK_ODB) : "$results/6_final.odb"}]
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "SS"}]
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set sdc $project/constraints/pme_func.sdc
set clocks {clk_core clk_fab}

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# INPUTS
if {$corner ni {SS FF}} {
  fail "corner '$corner' is neither SS nor FF"
}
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
# The kit ships the FF library of the SIMPLE cells under two dates, so one file is read for each family and flavour.
# The SRAM macros have one view only, which is read at both corners.
source $platform/liberty_suppressions.tcl
set libraries {}
foreach vt {LVT RVT SLVT} {
  set families {}
  foreach file [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*]] {
    set family [lindex [split [file tail $file] _] 1]
    if {![string match *FAKE* $file] && $family ni $families} {
      lappend families $family
      lappend libraries $file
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
puts "  corner $corner: [expr {[llength $libraries] - [llength $srams]}] cell libraries (LVT, RVT, SLVT),\
  [llength $srams] SRAM views"

# The functional SDC holds scan_en and test_mode at 0 only when SCAN_PORTS_FREE is unset, which the flow sets.
unset -nocomplain ::env(SCAN_PORTS_FREE)
read_sdc $sdc
puts "  constraints $sdc, functional mode"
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
set tree_pins {}
set tree_cells [dict create]
set stray {}
foreach clock $clocks {
  set port [get_ports $clock]
  set bterm [[ord::get_db_block] findBTerm $clock]
  if {![llength $port] || $bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no port $clock or no net on it"
  }
  lappend tree_pins $port
  set sinks($clock,registers) {}
  set sinks($clock,srams) {}
  dict set tree_cells $clock [dict create buffers 0 inverters 0 gates 0 "dummy loads" 0]
  set frontier [list [list [get_nets [[$bterm getNet] getName]] 0]]
  while {[llength $frontier]} {
    set frontier [lassign $frontier next]
    lassign $next net inverted
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      lappend tree_pins $pin
      set inst [get_cells -of_objects $pin]
      set kind [expr {[get_property $inst is_clock_gate] ? "gates" : [get_property $inst is_buffer] ? "buffers" :
                      [get_property $inst is_inverter] ? "inverters" : ""}]
      if {[get_property $inst ref_name] in $srams} {
        lappend sinks($clock,srams) [list $pin $inverted]
      } elseif {$kind ne ""} {
        set driven 0
        foreach output [get_pins -of_objects $inst -filter "direction == output"] {
          lappend tree_pins $output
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

# LATENCY AND SKEW
# Every sink is clocked on the rising edge at its pin. Latency is the late arrival of that edge, less the time of the
# edge at the port: the fall at half the period where the tree inverts.
proc latency {clock member} {
  lassign $member pin inverted
  set arrival [get_property $pin arrival_max_rise]
  set clocked [expr {[lsearch -exact [get_property $pin clocks] [get_clocks $clock]] >= 0}]
  if {![string is double -strict $arrival] || abs($arrival) > 1e9 || !$clocked} {
    fail "$clock reaches no edge at [get_full_name $pin]"
  }
  return [expr {$arrival - ($inverted ? [get_property [get_clocks $clock] period] / 2.0 : 0.0)}]
}

proc row {clock group latencies} {
  if {![llength $latencies]} {
    return [format "  %-9s %-10s %6d %9s %9s %9s %9s" $clock $group 0 - - - -]
  }
  set low [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  set average [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  return [format "  %-9s %-10s %6d %9.1f %9.1f %9.1f %9.1f" $clock $group [llength $latencies] $low $average $high \
    [expr {$high - $low}]]
}

set unit [sta::unit_scale_abbrev_suffix time]
puts "\ncorner $corner: late arrival of the rising edge at the sinks ($unit)"
puts [format "  %-9s %-10s %6s %9s %9s %9s %9s" clock sinks pins min average max skew]
foreach clock $clocks {
  set all {}
  foreach {group label} {registers registers srams SRAMs} {
    set latencies {}
    foreach member $sinks($clock,$group) {
      lappend latencies [latency $clock $member]
    }
    puts [row $clock $label $latencies]
    lappend all {*}$latencies
  }
  puts [row $clock both $all]
  if {![llength $all]} {
    fail "$clock reaches no register or SRAM"
  }
}
foreach clock $clocks {
  set cells [dict get $tree_cells $clock]
  puts [format "  %s tree: %d buffers, %d inverters, %d clock gates, %d dummy loads" $clock [dict get $cells buffers] \
    [dict get $cells inverters] [dict get $cells gates] [dict get $cells "dummy loads"]]
}

# SLEW
set worst_slew -1
set worst_pin ""
foreach pin $tree_pins {
  set slew [get_property $pin slew_max]
  if {[string is double -strict $slew] && $slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
if {$worst_pin eq ""} {
  fail "no slew on the clock trees"
}
puts [format "  max slew on the clock trees: %.1f %s at %s (%d pins)" $worst_slew $unit $worst_pin \
  [llength $tree_pins]]
