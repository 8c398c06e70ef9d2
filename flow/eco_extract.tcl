source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

# EXTRACTION
# This session writes the SPEF and no database. OpenRCX orders each net's wire in place, and KLayout's DEF
# reader draws some ordered paths short of what the database holds: after an in-session extraction, closure
# run 4's GDS lacked 16 M2 jogs of its database, which fails sign-off's LVS. The repair reads the SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
