# Design rule and setup repair at the slow corner, after global placement
source flow/common.tcl
load_stage place
read_constraints $::env(SDC_FUNC)
check_macros
estimate_parasitics -placement

# Port buffers
buffer_ports -inputs -outputs

# The scan enable is held by case analysis, and repair leaves such a net
# with all its loads. We free it while the design rules are repaired, so
# that it gets a buffer tree, and hold it at its functional value again.
set scan_enable [get_ports $::env(SCAN_ENABLE_PORT)]
unset_case_analysis $scan_enable
repair_design
set_case_analysis 0 $scan_enable
detailed_placement

# Setup, with the derates and uncertainties of the constraints in force
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement

# Legal cells, fixed macros and every supply pin on the grid
global_connect
check_placement -verbose
check_macros
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

# Timing at the slow corner
estimate_parasitics -placement
set report $::env(OUT)/repair_timing.rpt
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -group_path_count 10 -format end -digits 3 >> $report
foreach group {clk reg_clk} {
    report_checks -path_delay max -path_group $group -group_path_count 10 -format short >> $report
    report_checks -path_delay max -path_group $group -fields {slew cap fanout} -digits 3 >> $report
}
report_check_types -violators >> $report
report_design_area >> $report

set summary [open $::env(OUT)/repair_summary.txt w]
puts $summary "wns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns"
puts $summary "tns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ns"
puts $summary "hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns, before the clock tree"
puts $summary "cells [llength [get_cells *]]"
close $summary

save_stage repair
write_verilog $::env(OUT)/repair.v
