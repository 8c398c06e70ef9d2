# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_fab -period 10000 [get_ports clk_fab]

set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_fab]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_fab}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have only a typical view, so their own delays carry 10% each way.
set sram_cells [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# MODE
# Shift mode: the scan flops take SI.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: every clock gate is open.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fab [at_mean_arrival clk_fab]

# Core interfaces
set core_inputs [get_ports -filter "direction == input" {lane* cmd_* copy_* inv_* ack_*}]
set core_outputs [get_ports -filter "direction == output" {lane* cmd_* copy_* inv_* ack_*}]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Pass-through
set_input_delay {*}$fab -max 5000 [get_ports {pt_h2m_in* pt_m2h_in*}]
set_input_delay {*}$fab -min 0 [get_ports {pt_h2m_in* pt_m2h_in*}]
set_output_delay {*}$fab -max 5000 [get_ports {pt_h2m_out* pt_m2h_out*}]
set_output_delay {*}$fab -min 0 [get_ports {pt_h2m_out* pt_m2h_out*}]

# Scan chains 0 to 13 on clk_core, 14 and 15 on clk_fab
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                            scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set fab_chains [get_ports {scan_in[14] scan_in[15]}]
set_input_delay {*}$core -max 5000 $core_chains
set_input_delay {*}$core -min 0 $core_chains
set_input_delay {*}$fab -max 5000 $fab_chains
set_input_delay {*}$fab -min 0 $fab_chains

set core_chains [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                            scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set fab_chains [get_ports {scan_out[14] scan_out[15]}]
set_output_delay {*}$core -max 5000 $core_chains
set_output_delay {*}$core -min 0 $core_chains
set_output_delay {*}$fab -max 5000 $fab_chains
set_output_delay {*}$fab -min 0 $fab_chains

# The scan enable and test mode reach registers of both clocks.
set_input_delay {*}$core -max 5000 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$fab -max 5000 -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$fab -min 0 -add_delay [get_ports {scan_en test_mode}]

# RESETS
# A reset pin that rises at least 100 ps before a clock edge at its clock port must release the synchronizer's first
# stage at that edge. The bound ignores latency, so it is 100 ps plus the least clock latency that the synchronizer
# is given at FF, 150 ps on clk_core and 100 ps on clk_fab. make reset_release reads the lead with the latency
# counted on the routed block.
set_max_delay 250 -ignore_clock_latency -from [get_ports rst_core_n]
# rst_core_n: its release is resampled by the synchronizer, so no hold relation to clk_core exists.
set_false_path -hold -from [get_ports rst_core_n]

# rst_fab_n: the same rule on clk_fab.
set_max_delay 200 -ignore_clock_latency -from [get_ports rst_fab_n]
# rst_fab_n: its release is resampled by the synchronizer, so no hold relation to clk_fab exists.
set_false_path -hold -from [get_ports rst_fab_n]
