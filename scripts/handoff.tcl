# One session a corner: with both corners loaded, the fast view took the slow clock-to-output.
set corner $::env(HANDOFF_CORNER)
set results $::env(RESULTS_DIR)
set out $::env(HANDOFF_DIR)
set libs [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $libs {
  read_liberty $lib
}
read_db $results/6_final.odb
read_spef $results/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# TIMING VIEW
# The driving cell of the SDC would be counted into every input arc of the view, and the top's own driver
# again, so the view is written with ideal input drive.
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name pme_$corner $out/pme_$corner.lib

# LAYOUT VIEW AND NETLIST
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/pme.lef
  write_verilog $out/pme.v
}
