source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set block [ord::get_db_block]
proc eco_step {what} {
  puts "eco: [clock format [clock seconds] -format %T] $what"
}

# GLOBAL ROUTES
# The global router gets the routes that detailed routing followed, so that only the changed nets are routed
# again, against the usage of all others, with the layer adjustments of the global-route step.
source $::env(PROJECT_DIR)/flow/grt_pre.tcl
read_guides $::env(RESULTS_DIR)/route.guide
eco_step "guides read"

# EXTRACTED PARASITICS
# From flow/eco_extract.tcl. Each corner reads the SPEF by itself, since one read_spef for both left
# fast-corner hold several ps off.
set spef $::env(RESULTS_DIR)/5_4_eco_before.spef
foreach corner [sta::scenes] {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
report_tns
eco_step "parasitics read"

# NETS BEFORE
source $::env(PROJECT_DIR)/flow/incremental.tcl
remove_fillers
set pins_before [net_pins]
set places_before [locations]

# REPAIR
# Setup is mended by cells of the same footprint (another threshold voltage), which keeps every wire, and so is
# hold as far as the setup slack allows (10 ps left at each swapped cell). The swaps run before the incremental
# global route starts: a cell swapped inside it loses the wires of its nets, which the global router then owns
# (closure run 4's one swap left two nets without wires and started the route of every net; closure run 3's 18
# swaps left 66). The swaps aim at a hold margin of ECO_HOLD_SLACK_MARGIN. Slew and capacitance repair run
# inside the incremental global route only where the extraction shows a violation (after the swaps it stopped on
# closure run 4 with RSZ-0074, no tree from the global routes for a net of two pins), setup swaps again after
# it, and hold buffers last. Buffers mend only negative hold slack: each changed net means routing every net
# again (about two hours), and this analysis gave closure run 2's final database the same worst hold as sign-off
# (-41.59 against -41.6 ps at FF), so a margin there buys nothing measured. Closure run 4 met hold by 0.12 ps at
# its first extraction and would have routed every net for two buffers.
repair_timing -setup -setup_margin 0 -repair_tns 100 -sequence vt_swap -skip_last_gasp -verbose
source $::env(PROJECT_DIR)/flow/vt_hold.tcl
set setup_guard 10
repair_hold_by_vt $::env(ECO_HOLD_SLACK_MARGIN) $setup_guard
global_route -start_incremental
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
puts "eco: $slew_misses slew and $cap_misses capacitance violations"
if {$slew_misses + $cap_misses > 0} {
  repair_design -verbose
  repair_timing -setup -setup_margin 0 -repair_tns 100 -sequence vt_swap -skip_last_gasp -verbose
}
repair_timing -hold -hold_margin 0 -verbose
eco_step "repaired"

# FLAVOUR SWAPS
# A cell swapped for another flavour of its footprint keeps its place and its wires, so it counts as unchanged.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $places_before $name]} {
    continue
  }
  set before [dict get $places_before $name]
  if {[lindex $before 3] ne $master && [regsub {_(SL|L|R)$} [lindex $before 3] ""] eq [regsub {_(SL|L|R)$} $master ""]} {
    dict set places_before $name [lreplace $before 3 3 $master]
    incr swapped
  }
}
puts "eco: $swapped cells swapped for another flavour"

# LEGALIZATION
set held [legalize_changed $places_before]
eco_step "legalized, $held cells held"

# CHANGED NETS
# A net whose pins changed, or whose cells were resized or moved in legalization, loses its wires and is
# routed again.
set pins_after [net_pins]
set places_after [locations]
set moved [dict create]
dict for {name place} $places_after {
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
    dict set moved $name 1
  }
}
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set dirty [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]}]
  if {!$dirty} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set dirty 1
        break
      }
    }
  }
  if {$dirty && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr changed
  }
}
puts "eco: [dict size $moved] cells new or moved, $changed nets unrouted"
global_route -end_incremental -allow_congestion
eco_step "changed nets routed globally"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco_grt.sdc
