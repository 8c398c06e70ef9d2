# ESTIMATE CALIBRATION
# Measures the estimate from global routes against the extraction of the routed block of the same netlist:
# the global-route database is routed again, its estimate written as SPEF (CAL_DIR/estimate_slow.spef and
# _fast), and the worst slacks printed from the estimate and then from the extracted SPEF (CAL_SPEF, the
# repair after routing writes 5_4_eco_before.spef before it changes a net). CAL_SCALE scales the layer
# capacitances as GRT_CAP_SCALE does in the flow; 1 measures the platform's values. scripts/spef_compare.py
# compares the two SPEF files net by net.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(PROJECT_DIR)/flow/grt_pre.tcl
source $::env(PROJECT_DIR)/flow/estimate_rc.tcl
scale_layer_capacitance $::env(PLATFORM_DIR)/setRC.tcl $::env(CAL_SCALE)
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing -spef_file $::env(CAL_DIR)/estimate.spef
puts "calibration: estimate, layer capacitances scaled by $::env(CAL_SCALE)"
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(CAL_SPEF)
}
puts "calibration: extracted, $::env(CAL_SPEF)"
report_worst_slack -max
report_worst_slack -min
report_tns
