source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_grt.odb 5_4_eco_grt.sdc
set block [ord::get_db_block]

# UNROUTED NETS
# The nets that repair changed have lost their wires already. On a second attempt every net is routed again
# from its global route.
if {$::env(ECO_REROUTE_ALL) == 1} {
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "eco_route: every net unrouted ($count)"
}

# PIN ACCESS
source $::env(PROJECT_DIR)/flow/incremental.tcl
if {$::env(ECO_REROUTE_ALL) != 1} {
  free_pin_access
}

# NOTHING CHANGED
# When repair changed no net, the routed block stands as it was and only the fill goes back.
set open_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr open_nets
  }
}
puts "eco_route: $open_nets nets without wires"

# DETAILED ROUTING
# On the routed block the router can stop on a pin of an untouched net that finds no access point among the
# wires around it (DRT-1231). The attempt then ends, and the make target starts the second.
if {$open_nets > 0 && [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt \
              -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1} message]} {
  if {[string match *DRT-1231* $message]} {
    puts "eco_route: stopped on a pin without access (DRT-1231)"
  }
  error $message
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_5_eco_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_5_eco_route.sdc
