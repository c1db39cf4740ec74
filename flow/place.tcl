# Global placement with the functional constraints
source flow/common.tcl
load_stage pdn
read_constraints $::env(SDC_FUNC)
check_macros

# Each tied pin gets a tie cell of its own, near it
repair_tie_fanout -separation 1 $::env(TIE_LOW_CELL)
repair_tie_fanout -separation 1 $::env(TIE_HIGH_CELL)

set options [list -density $::env(PLACE_DENSITY)]
if {$::env(GPL_TIMING_DRIVEN)} {
    lappend options -timing_driven
}
global_placement {*}$options

# Legal rows, so that the placement can be judged and drawn
detailed_placement
check_placement -verbose
check_macros

estimate_parasitics -placement
report_worst_slack -max -digits 3 > $::env(OUT)/place_timing.rpt
report_tns -digits 3 >> $::env(OUT)/place_timing.rpt
report_worst_slack -min -digits 3 >> $::env(OUT)/place_timing.rpt
report_design_area >> $::env(OUT)/place_timing.rpt

save_stage place
