# sts_che, functional mode

# Clocks
set clk_period 8.012
set reg_clk_period 26.041
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan is off: the flops take D and the clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.010 [get_ports east_*]

# The 1P SRAM view that sign-off reads gives DOUT a max_capacitance of
# 6.4e-14 pF, a unit slip for the 0.064 pF of the kit's own view. We hold
# those pins to 0.064 pF, the limit that the read registers are built for.
set_max_capacitance 0.064 [get_pins {u_segment_mem*.u_sram/A_DOUT*}]

# Budgets count from the mean clock arrival at the registers, because the
# chip balances the four copies in the row.
source /opt/signoff/sdc.tcl
set clk_timing [at_mean_arrival clk]
set reg_clk_timing [at_mean_arrival reg_clk]

# Samples
set_input_delay {*}$clk_timing -max 3.6 [get_ports {sample_i[*] sample_q[*]}]
set_input_delay {*}$clk_timing -min 0.0 [get_ports {sample_i[*] sample_q[*]}]

# Readout
set_output_delay {*}$clk_timing -max 3.2 [get_ports {readout_data[*] readout_valid readout_last}]
set_output_delay {*}$clk_timing -min 0.0 [get_ports {readout_data[*] readout_valid readout_last}]
set_input_delay {*}$clk_timing -max 3.2 [get_ports readout_ready]
set_input_delay {*}$clk_timing -min 0.0 [get_ports readout_ready]

# Register port, 40% of the register clock
set cfg_budget [expr {0.4 * $reg_clk_period}]
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$reg_clk_timing -max $cfg_budget $cfg_inputs
set_input_delay {*}$reg_clk_timing -min 0.0 $cfg_inputs
set_output_delay {*}$reg_clk_timing -max $cfg_budget $cfg_outputs
set_output_delay {*}$reg_clk_timing -min 0.0 $cfg_outputs

# SRAM BIST, driven by the tester at the chip's edge
set bist_inputs [get_ports {bist_en bist_select[*] bist_addr[*] bist_men bist_wen bist_ren bist_wdata[*] bist_mask[*]}]
set_input_delay {*}$clk_timing -max 4.0 $bist_inputs
set_input_delay {*}$clk_timing -min 0.0 $bist_inputs
set_output_delay {*}$clk_timing -max 4.0 [get_ports {bist_rdata[*]}]
set_output_delay {*}$clk_timing -min 0.0 [get_ports {bist_rdata[*]}]

# Pass-through from the west neighbour and to the east neighbour
set_input_delay {*}$clk_timing -max 4.0 [get_ports west_*]
set_input_delay {*}$clk_timing -min 0.0 [get_ports west_*]
set_output_delay {*}$clk_timing -max 4.0 [get_ports east_*]
set_output_delay {*}$clk_timing -min 0.0 [get_ports east_*]

# Scan ports carry nothing in this mode. They keep half the period of their
# chain's clock, as in shift, so that every port is timed.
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

# Resets
set_input_delay {*}$clk_timing 0.0 [get_ports rst_n]
set_input_delay {*}$reg_clk_timing 0.0 [get_ports reg_rst_n]

# Both resets are asserted asynchronously and released through their own
# two-flop synchronizer. Bound each by one period of its clock into the
# synchronizer and leave hold untimed, since release may come at any edge.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $reg_clk_period -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# Crossings between clk and reg_clk. Only the register port crosses: four
# che_sync instances and the held buses of its handshake, all between flops.
set clk_sync_inputs [get_pins {u_registers.u_request_sync.meta*/D u_registers.u_echo_sync.meta*/D}]
set reg_clk_sync_inputs [get_pins {u_registers.u_ack_sync.meta*/D u_registers.u_reset_flag_sync.meta*/D}]
set read_data_flops [get_pins {u_registers.cfg_rdata*/D}]
set access_flops [get_pins {u_registers.access_*/D}]

# The request, the echo, the acknowledge and the reset flag cross only into
# che_sync first stages. We bound them by one compute period so that the
# handshake latency stays as built, and leave hold untimed, since the two
# clocks have no phase relation.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks reg_clk] -to $clk_sync_inputs
set_false_path -hold -from [get_clocks reg_clk] -to $clk_sync_inputs
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to $reg_clk_sync_inputs
set_false_path -hold -from [get_clocks clk] -to $reg_clk_sync_inputs

# The reg_clk side holds its copy of write, address and write data while the
# request is up, and the compute side takes it once the request has passed
# its synchronizer. One compute period bounds its skew against the request.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks reg_clk] -to $access_flops
set_false_path -hold -from [get_clocks reg_clk] -to $access_flops

# The compute side holds the read data while its acknowledge is up, and
# reg_clk flops take it on the edge after the acknowledge has passed its
# synchronizer. One compute period bounds its skew against the acknowledge.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to $read_data_flops
set_false_path -hold -from [get_clocks clk] -to $read_data_flops
