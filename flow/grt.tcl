# Global route, repair on its wires, and antenna diodes
source flow/layout.tcl
load_stage cts
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
supply_rules
keep_port_buffers

# Capacity left to each layer. Metal2 and Metal3 give the most away, since
# pin access crowds them.
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(OUT)/grt_congestion.rpt -verbose

# Repair on the routed wires, with the scan enable free for hold as after
# the tree
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
set scan_enable [get_ports $::env(SCAN_ENABLE_PORT)]
unset_case_analysis $scan_enable
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_case_analysis 0 $scan_enable
global_connect
detailed_placement
global_route -end_incremental

# Antennas, with diodes placed and routed in
repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
global_connect
check_placement -verbose
check_supplies

# Timing at the slow corner on the global routes
estimate_parasitics -global_routing
set report $::env(OUT)/grt_timing.rpt
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -group_path_count 10 -format end -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -format end -digits 3 >> $report
report_check_types -violators >> $report
report_design_area >> $report

set summary [open $::env(OUT)/grt_summary.txt w]
puts $summary "wns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns"
puts $summary "tns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ns"
puts $summary "hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"
puts $summary "cells [llength [get_cells *]]"
close $summary

save_stage grt
write_guides $::env(OUT)/grt.guide
