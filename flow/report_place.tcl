set results $::env(WORK_HOME)/results/asap7/pme/base
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SS_nldm_*] {
  if {[regexp {_(LVT|RVT|SLVT)_SS_} $lib] && ![string match *FAKE* $lib]} {
    read_liberty $lib
  }
}
foreach sram {fakeregfile_64x64 fakeregfile_128x64 fakeram7_128x64} {
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$sram.lib
}
read_db $results/3_place.odb
read_sdc $::env(PROJECT_DIR)/constraints/pme_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# SLACK BY CLOCK
# OpenSTA groups paths by their capturing clock.
foreach clock {clk_core clk_fab} {
  foreach check {max min} {
    set worst ""
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_group $clock -path_delay $check -group_path_count 100000 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq ""} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    puts [format "slack %s %s: worst %.1f ps, total %.1f ps, %d failing endpoints" \
      $clock [expr {$check eq "max" ? "setup" : "hold"}] $worst $total $failing]
  }
}

# WHOLE DESIGN
# Paths bounded by set_max_delay (the resets) fall in no clock's group. This session reads the SDC as sign-off does,
# with scan_en and test_mode held by case analysis.
puts [format "slack all setup: worst %.1f ps, total %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts [format "slack all hold: worst %.1f ps, total %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1 > $::env(WORK_HOME)/place_worst_path.txt

# THRESHOLD VOLTAGE SHARE
set block [ord::get_db_block]
set counts [dict create L 0 R 0 SL 0]
set cells 0
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor] && ![string match TAPCELL* [$master getName]]} {
    dict incr counts $flavor
    incr cells
  }
}
puts [format "cells: %d (LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%)" $cells \
  [expr {100.0 * [dict get $counts L] / $cells}] [expr {100.0 * [dict get $counts R] / $cells}] \
  [expr {100.0 * [dict get $counts SL] / $cells}]]

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "utilization: %.1f%% of %.0f um2 (cells, taps and macros)" [expr {100 * $cell_area / $core_area}] $core_area]

# CONGESTION
if {[info exists ::env(ROUTE_ESTIMATE)] && $::env(ROUTE_ESTIMATE)} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -congestion_report_file $::env(WORK_HOME)/congestion.rpt -allow_congestion
}
