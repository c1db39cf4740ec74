# Checks of the routed layout, the final views, and timing on extracted wires
source flow/layout.tcl
load_stage route
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
supply_rules
global_connect

# Placement, supplies, antennas and the router's own rules
check_placement -verbose
check_macros
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS
check_antennas -report_file $::env(OUT)/final_antennas.rpt
set antennas [ant::antenna_violation_count]
drt::check_drc -output_file $::env(OUT)/final_drc.rpt

# The views are written before extraction, which drops the router's
# patches from the database.
set final $::env(OUT)/final
write_db $final.odb
write_def $final.def
write_verilog -remove_cells $::env(FILL_CELLS) $final.v

# Timing at the slow corner on extracted wires
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $final.spef
read_spef $final.spef
set report $::env(OUT)/final_timing.rpt
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -group_path_count 10 -format end -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -format end -digits 3 >> $report
report_checks -path_delay max -digits 3 -fields {slew cap fanout} >> $report
report_checks -path_delay min -digits 3 -fields {slew cap fanout} >> $report
report_check_types -violators >> $report
report_design_area >> $report

set drc_count 0
set file [open $::env(OUT)/final_drc.rpt]
foreach line [split [read $file] \n] {
    if {[string match "violation type:*" $line]} {
        incr drc_count
    }
}
close $file

set summary [open $::env(OUT)/final_summary.txt w]
puts $summary "wns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns"
puts $summary "tns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ns"
puts $summary "hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"
puts $summary "router rule violations $drc_count"
puts $summary "antenna violations $antennas"
puts $summary "cells [llength [get_cells *]]"
close $summary

if {$drc_count || $antennas} {
    error "the routed layout has $drc_count rule violations and $antennas antenna violations"
}
