# sts_che, scan shift mode

# Clocks, both from the tester at 50 MHz
set clk_period 20.0
set reg_clk_period 20.0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Shift: every flop takes its scan input, the clock gates are forced open,
# the reset synchronizers are bypassed and the SRAM enables are held low.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.010 [get_ports east_*]

# The 1P SRAM view that sign-off reads gives DOUT a max_capacitance of
# 6.4e-14 pF, a unit slip for the 0.064 pF of the kit's own view. We hold
# those pins to 0.064 pF, the limit that the read registers are built for.
set_max_capacitance 0.064 [get_pins {u_segment_mem*.u_sram/A_DOUT*}]

# Budgets count from the mean clock arrival at the registers, as in func
source /opt/signoff/sdc.tcl
set clk_timing [at_mean_arrival clk]
set reg_clk_timing [at_mean_arrival reg_clk]

# Scan chains, seven on clk and one on reg_clk, at half the shift period
set clk_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_chain_ends [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_timing -max [expr {$clk_period / 2}] $clk_chains
set_input_delay {*}$clk_timing -min 0.0 $clk_chains
set_output_delay {*}$clk_timing -max [expr {$clk_period / 2}] $clk_chain_ends
set_output_delay {*}$clk_timing -min 0.0 $clk_chain_ends
set_input_delay {*}$reg_clk_timing -max [expr {$reg_clk_period / 2}] [get_ports {scan_in[7]}]
set_input_delay {*}$reg_clk_timing -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$reg_clk_timing -max [expr {$reg_clk_period / 2}] [get_ports {scan_out[7]}]
set_output_delay {*}$reg_clk_timing -min 0.0 [get_ports {scan_out[7]}]

# The functional ports keep their func budgets, so that every port is timed
set_input_delay {*}$clk_timing -max 3.6 [get_ports {sample_i[*] sample_q[*]}]
set_input_delay {*}$clk_timing -min 0.0 [get_ports {sample_i[*] sample_q[*]}]
set_output_delay {*}$clk_timing -max 3.2 [get_ports {readout_data[*] readout_valid readout_last}]
set_output_delay {*}$clk_timing -min 0.0 [get_ports {readout_data[*] readout_valid readout_last}]
set_input_delay {*}$clk_timing -max 3.2 [get_ports readout_ready]
set_input_delay {*}$clk_timing -min 0.0 [get_ports readout_ready]

set cfg_budget [expr {0.4 * $reg_clk_period}]
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$reg_clk_timing -max $cfg_budget $cfg_inputs
set_input_delay {*}$reg_clk_timing -min 0.0 $cfg_inputs
set_output_delay {*}$reg_clk_timing -max $cfg_budget $cfg_outputs
set_output_delay {*}$reg_clk_timing -min 0.0 $cfg_outputs

set bist_inputs [get_ports {bist_en bist_select[*] bist_addr[*] bist_men bist_wen bist_ren bist_wdata[*] bist_mask[*]}]
set_input_delay {*}$clk_timing -max 4.0 $bist_inputs
set_input_delay {*}$clk_timing -min 0.0 $bist_inputs
set_output_delay {*}$clk_timing -max 4.0 [get_ports {bist_rdata[*]}]
set_output_delay {*}$clk_timing -min 0.0 [get_ports {bist_rdata[*]}]

set_input_delay {*}$clk_timing -max 4.0 [get_ports west_*]
set_input_delay {*}$clk_timing -min 0.0 [get_ports west_*]
set_output_delay {*}$clk_timing -max 4.0 [get_ports east_*]
set_output_delay {*}$clk_timing -min 0.0 [get_ports east_*]

# Resets
set_input_delay {*}$clk_timing 0.0 [get_ports rst_n]
set_input_delay {*}$reg_clk_timing 0.0 [get_ports reg_rst_n]

# With the synchronizers bypassed each reset pin reaches every flop of its
# domain. The tester holds it still while it shifts, so we bound it by one
# shift period and leave hold untimed.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $reg_clk_period -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# Crossings between clk and reg_clk, as in func. The flops' data pins are
# still checked while they shift, so the register port's crossings keep
# their bounds, here of one shift period.
set clk_sync_inputs [get_pins {u_registers.u_request_sync.meta*/D u_registers.u_echo_sync.meta*/D}]
set reg_clk_sync_inputs [get_pins {u_registers.u_ack_sync.meta*/D u_registers.u_reset_flag_sync.meta*/D}]
set read_data_flops [get_pins {u_registers.cfg_rdata*/D}]
set access_flops [get_pins {u_registers.access_*/D}]

# The request, the echo, the acknowledge and the reset flag cross only into
# che_sync first stages, with no phase relation between the two clocks.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks reg_clk] -to $clk_sync_inputs
set_false_path -hold -from [get_clocks reg_clk] -to $clk_sync_inputs
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to $reg_clk_sync_inputs
set_false_path -hold -from [get_clocks clk] -to $reg_clk_sync_inputs

# Write, address and write data are held by the reg_clk side under the request
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks reg_clk] -to $access_flops
set_false_path -hold -from [get_clocks reg_clk] -to $access_flops

# Read data is held by the compute side under its acknowledge
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to $read_data_flops
set_false_path -hold -from [get_clocks clk] -to $read_data_flops
