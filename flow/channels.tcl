# Logic thinned out of the SRAM channels, so that their mouths route
source flow/layout.tcl
load_stage repair
read_constraints $::env(SDC_FUNC)
supply_rules
keep_port_buffers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Every channel holds the read registers and the last write stage of its
# pair, and all their wires leave through its two ends on Metal3 and
# Metal5. Placement left other logic there too, and global routing then
# overflowed along the channel, so the channels get a density cap for one
# incremental placement.
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set boxes [lsort -integer -index 1 $boxes]
set blockages {}
foreach lower [lrange $boxes 0 end-1] upper [lrange $boxes 1 end] {
    set gap [expr {([lindex $upper 1] - [lindex $lower 3]) / double($dbu)}]
    if {$gap < 3 * $::env(MACRO_PLACE_HALO)} {
        continue
    }
    set x0 [expr {min([lindex $lower 0], [lindex $upper 0]) / double($dbu)}]
    set x1 [expr {max([lindex $lower 2], [lindex $upper 2]) / double($dbu)}]
    set y0 [expr {[lindex $lower 3] / double($dbu)}]
    set y1 [expr {[lindex $upper 1] / double($dbu)}]
    lappend blockages [create_blockage -region [list $x0 $y0 $x1 $y1] -max_density $::env(CHANNEL_DENSITY)]
    puts [format "channel %.1f %.1f %.1f %.1f at %s%% density" $x0 $y0 $x1 $y1 $::env(CHANNEL_DENSITY)]
}
if {[llength $blockages] != 3} {
    error "found [llength $blockages] SRAM channels, not 3"
}

global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY)

# The fixed read registers stand in the channels, and the legalizer takes
# them for cells under a blockage, so the caps go once the placer is done.
foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}
detailed_placement

# Design rules and setup again on the new places
estimate_parasitics -placement
set scan_enable [get_ports $::env(SCAN_ENABLE_PORT)]
unset_case_analysis $scan_enable
repair_design
set_case_analysis 0 $scan_enable
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
global_connect
detailed_placement
check_placement -verbose
check_macros
check_supplies

estimate_parasitics -placement
set summary [open $::env(OUT)/channels_summary.txt w]
puts $summary "wns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns"
puts $summary "tns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ns"
puts $summary "cells [llength [get_cells *]]"
close $summary

save_stage channels
