# The chain restitch alone, on the tree's database before its repair.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(SCAN_REORDER)
