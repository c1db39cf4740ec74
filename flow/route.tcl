# Fill cells and detailed route on the global routes
source flow/layout.tcl
load_stage grt
read_guides $::env(OUT)/grt.guide
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
supply_rules

# Fill goes in before the router, so its wires are checked against it.
# Decap cells are left out, because they break rule M1.b next to some
# cells.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies

detailed_route -output_drc $::env(OUT)/route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

set summary [open $::env(OUT)/route_summary.txt w]
puts $summary "router violations [detailed_route_num_drvs]"
close $summary

save_stage route
