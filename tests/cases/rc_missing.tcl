# Planted fault for the estimate calibration: an RC file without one of the layers M2 to M7 must stop
# scale_layer_capacitance with FLW-0890 (check_faults removes M5 from a copy of the platform's file).
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
source $::env(PROJECT_DIR)/flow/estimate_rc.tcl
scale_layer_capacitance $::env(RC_FILE) 1.15
puts "rc_missing: no error"
