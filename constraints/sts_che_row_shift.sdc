# sts_che_row, scan shift mode: four abutted copies, timed by their views

# Clocks, all from the tester at 50 MHz. The seams are timed as in func.
set clk_period 20.0
set reg_clk_period 20.0
set copies {0 1 2 3}
create_clock -name clk -period $clk_period [get_ports {clk_0 clk_1 clk_2 clk_3}]
create_clock -name reg_clk -period $reg_clk_period [get_ports {reg_clk_0 reg_clk_1 reg_clk_2 reg_clk_3}]
set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The copies' views are written with the 5% derates in force, so their delay
# arcs are late already. We add nothing late and take the early side down
# by the early-to-late ratio, which leaves their check arcs alone.
set_timing_derate -late 1.0 -cell_delay [get_cells u_copy_*]
set_timing_derate -early [expr {0.95 / 1.05}] -cell_delay [get_cells u_copy_*]

# Shift in every copy: scan inputs taken, clock gates forced open, reset
# synchronizers bypassed and SRAM enables held low
foreach copy $copies {
    set_case_analysis 1 [get_ports test_mode_$copy]
    set_case_analysis 1 [get_ports scan_en_$copy]
}

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.010 [get_ports east_*]

# Budgets count from the mean clock arrival at each copy's registers
source /opt/signoff/sdc.tcl
foreach copy $copies {
    set clk_timing [at_mean_arrival clk]
    set reg_clk_timing [at_mean_arrival reg_clk]

    # Samples and readout keep their func budgets, so that every port is timed
    set_input_delay {*}$clk_timing -max 3.6 [get_ports "sample_i_$copy\[*\] sample_q_$copy\[*\]"]
    set_input_delay {*}$clk_timing -min 0.0 [get_ports "sample_i_$copy\[*\] sample_q_$copy\[*\]"]
    set_output_delay {*}$clk_timing -max 3.2 [get_ports "readout_data_$copy\[*\] readout_valid_$copy readout_last_$copy"]
    set_output_delay {*}$clk_timing -min 0.0 [get_ports "readout_data_$copy\[*\] readout_valid_$copy readout_last_$copy"]
    set_input_delay {*}$clk_timing -max 3.2 [get_ports readout_ready_$copy]
    set_input_delay {*}$clk_timing -min 0.0 [get_ports readout_ready_$copy]

    # Register port, 40% of the shift period
    set cfg_budget [expr {0.4 * $reg_clk_period}]
    set cfg_inputs [get_ports "cfg_req_$copy cfg_write_$copy cfg_addr_$copy\[*\] cfg_wdata_$copy\[*\]"]
    set cfg_outputs [get_ports "cfg_ack_$copy cfg_rdata_$copy\[*\]"]
    set_input_delay {*}$reg_clk_timing -max $cfg_budget $cfg_inputs
    set_input_delay {*}$reg_clk_timing -min 0.0 $cfg_inputs
    set_output_delay {*}$reg_clk_timing -max $cfg_budget $cfg_outputs
    set_output_delay {*}$reg_clk_timing -min 0.0 $cfg_outputs

    # SRAM BIST
    set bist_inputs [get_ports "bist_en_$copy bist_select_$copy\[*\] bist_addr_$copy\[*\] bist_men_$copy bist_wen_$copy bist_ren_$copy bist_wdata_$copy\[*\] bist_mask_$copy\[*\]"]
    set_input_delay {*}$clk_timing -max 4.0 $bist_inputs
    set_input_delay {*}$clk_timing -min 0.0 $bist_inputs
    set_output_delay {*}$clk_timing -max 4.0 [get_ports "bist_rdata_$copy\[*\]"]
    set_output_delay {*}$clk_timing -min 0.0 [get_ports "bist_rdata_$copy\[*\]"]

    # Scan chains, seven on clk and one on reg_clk, at half the shift period
    set clk_chains [get_ports "scan_in_$copy\[0\] scan_in_$copy\[1\] scan_in_$copy\[2\] scan_in_$copy\[3\] scan_in_$copy\[4\] scan_in_$copy\[5\] scan_in_$copy\[6\]"]
    set clk_chain_ends [get_ports "scan_out_$copy\[0\] scan_out_$copy\[1\] scan_out_$copy\[2\] scan_out_$copy\[3\] scan_out_$copy\[4\] scan_out_$copy\[5\] scan_out_$copy\[6\]"]
    set_input_delay {*}$clk_timing -max [expr {$clk_period / 2}] $clk_chains
    set_input_delay {*}$clk_timing -min 0.0 $clk_chains
    set_output_delay {*}$clk_timing -max [expr {$clk_period / 2}] $clk_chain_ends
    set_output_delay {*}$clk_timing -min 0.0 $clk_chain_ends
    set_input_delay {*}$reg_clk_timing -max [expr {$reg_clk_period / 2}] [get_ports "scan_in_$copy\[7\]"]
    set_input_delay {*}$reg_clk_timing -min 0.0 [get_ports "scan_in_$copy\[7\]"]
    set_output_delay {*}$reg_clk_timing -max [expr {$reg_clk_period / 2}] [get_ports "scan_out_$copy\[7\]"]
    set_output_delay {*}$reg_clk_timing -min 0.0 [get_ports "scan_out_$copy\[7\]"]

    # Resets
    set_input_delay {*}$clk_timing 0.0 [get_ports rst_n_$copy]
    set_input_delay {*}$reg_clk_timing 0.0 [get_ports reg_rst_n_$copy]

    # With the synchronizers bypassed each reset pin reaches every flop of its
    # domain in the copy. The tester holds it still while it shifts, so we
    # bound it by one shift period and leave hold untimed.
    set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n_$copy]
    set_false_path -hold -from [get_ports rst_n_$copy]
    set_max_delay -ignore_clock_latency $reg_clk_period -from [get_ports reg_rst_n_$copy]
    set_false_path -hold -from [get_ports reg_rst_n_$copy]
}

# The row's own pass-through ports are copy 0's west side and copy 3's east side
set_input_delay {*}[at_mean_arrival clk] -max 4.0 [get_ports west_*]
set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports west_*]
set_output_delay {*}[at_mean_arrival clk] -max 4.0 [get_ports east_*]
set_output_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports east_*]
