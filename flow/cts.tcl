# Clock trees, the early SRAM clock, then setup and hold repair
source flow/layout.tcl
load_stage stitch
read_constraints $::env(SDC_FUNC)
supply_rules
keep_port_buffers
set block [ord::get_db_block]
set db [ord::get_db]

proc late_arrival {pin} {
    get_property $pin arrival_max_rise
}

# The SRAM clock pins are left off while the tree is built, and hung on
# its trunk afterwards, so that the builder does not balance them with
# the registers.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [string match *CLK [[$iterm getMTerm] getName]]} {
            set net [$iterm getNet]
            if {[llength [$net getBTerms]] == 0 || [[lindex [$net getBTerms] 0] getName] ne $::env(SRAM_CLOCK)} {
                error "[$inst getName]/[[$iterm getMTerm] getName] is not on the $::env(SRAM_CLOCK) port"
            }
            lappend sram_pins $iterm
            $iterm disconnect
        }
    }
}

# Trees, with the builder's own options from the tool settings
set tool_options [expr {[info exists ::env(CTS_TOOL_OPTIONS)] ? $::env(CTS_TOOL_OPTIONS) : ""}]
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) {*}$tool_options

# A clock with few registers can be left without a tree. It gets one
# buffer, so that no register hangs on the port.
foreach clock [all_clocks] {
    set port_net [[$block findBTerm [get_name [get_property $clock sources]]] getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
            insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) -net [$port_net getName] \
                -buffer_name [get_name $clock]_root_buffer -net_name [get_name $clock]_root
            break
        }
    }
}
global_connect
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Register arrivals, taken before the SRAM pins are back on the tree
set registers [all_registers -clock_pins -rise_clock $::env(SRAM_CLOCK) -edge_triggered]
proc arrival_window {pins} {
    set times [lmap pin $pins {late_arrival $pin}]
    list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

# SRAM clock pins in groups by channel, one buffer for each group
set groups {}
foreach iterm $sram_pins {
    set box [$iterm getBBox]
    set key [expr {int([$box yCenter] / ($::env(MACRO_PLACE_CHANNEL) * [$block getDbUnitsPerMicron]))}]
    set merged ""
    foreach other [dict keys $groups] {
        if {abs($other - $key) <= 1} {
            set merged $other
        }
    }
    dict lappend groups [expr {$merged eq "" ? $key : $merged}] $iterm
}

# The trunk nets above a register: from its clock pin to the port, up to
# the first clock gate from the top
proc trunk_nets {pin} {
    set nets {}
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            lappend nets $net
            break
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] eq $::env(CLOCK_GATE_CELL)} {
            set nets {}
        } else {
            lappend nets $net
        }
        set net [[lindex [lmap iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {set iterm} else continue
        }] 0] getNet]
    }
    return $nets
}

# Each group's buffer stands by the driver of the trunk net that it taps,
# so that the trunk takes one more input and no long wire. The earliest
# tap whose SRAMs stay within the skew limit, less the margin, of the
# latest register is kept.
set buffer_master [$db findMaster $::env(SRAM_CLOCK_BUFFER)]
set allowed [expr {$::env(CLOCK_SKEW_LIMIT) - $::env(SRAM_CLOCK_MARGIN)}]
set index 0
set sram_report {}
dict for {key pins} $groups {
    set x 0
    set y 0
    foreach iterm $pins {
        set x [expr {$x + [[$iterm getBBox] xCenter]}]
        set y [expr {$y + [[$iterm getBBox] yCenter]}]
    }
    set x [expr {$x / [llength $pins]}]
    set y [expr {$y / [llength $pins]}]

    # The register nearest the group gives the trunk that passes the channel
    set nearest ""
    set distance inf
    foreach pin $registers {
        set box [[sta::sta_to_db_pin $pin] getBBox]
        set d [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
        if {$d < $distance} {
            set distance $d
            set nearest $pin
        }
    }

    set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block sram_clock_$index]
    [$buffer findITerm X] connect $output
    foreach iterm $pins {
        $iterm connect $output
    }
    set probes [get_pins -of_objects [get_nets sram_clock_$index] -filter "direction == input"]

    set best ""
    set closest ""
    foreach net [trunk_nets $nearest] {
        set driver [lindex [lmap iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {set iterm} else continue
        }] 0]
        if {$driver eq ""} {
            $buffer setLocation $x $y
        } else {
            $buffer setLocation {*}[[$driver getInst] getLocation]
        }
        set input [$buffer findITerm A]
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect $net
        estimate_parasitics -placement
        lassign [arrival_window $registers] earliest latest
        set arrival [lindex [arrival_window $probes] 0]
        set skew [expr {$latest - $arrival}]
        set entry [list $net [$buffer getLocation] $arrival $skew $latest]
        puts [format "sram clock %d: tap %s at %s, %.3f ns, registers %.3f to %.3f ns, %.3f ns ahead" \
            $index [$net getName] [$buffer getLocation] $arrival $earliest $latest $skew]
        if {$skew <= $allowed && ($best eq "" || $arrival < [lindex $best 2])} {
            set best $entry
        }
        if {$closest eq "" || abs($skew - $allowed) < abs([lindex $closest 3] - $allowed)} {
            set closest $entry
        }
    }
    if {$best eq ""} {
        puts "sram clock $index: no tap lands within [format %.3f $allowed] ns of the latest register, the nearest is kept"
        set best $closest
    }
    lassign $best net location arrival skew latest
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    $buffer setLocation {*}$location
    lappend sram_report [format "sram clock %d: %d pins on %s, %.3f ns, registers up to %.3f ns, %.3f ns ahead" \
        $index [llength $pins] [$net getName] $arrival $latest $skew]
    incr index
}
global_connect
detailed_placement
puts [join $sram_report \n]

# Port budgets now count from the mean arrival at the registers
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair, with the scan enable free for hold, so that the shift paths from
# one flop's Q to the next one's scan input get their hold repair too
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
set scan_enable [get_ports $::env(SCAN_ENABLE_PORT)]
unset_case_analysis $scan_enable
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_case_analysis 0 $scan_enable
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
global_connect
detailed_placement

# Legal cells, fixed macros and every supply pin on the grid
check_placement -verbose
check_macros
check_supplies

# Timing at the slow corner
estimate_parasitics -placement
set report $::env(OUT)/cts_timing.rpt
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -group_path_count 10 -format end -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -format end -digits 3 >> $report
report_check_types -violators >> $report
report_clock_latency >> $report
report_design_area >> $report

set summary [open $::env(OUT)/cts_summary.txt w]
puts $summary [join $sram_report \n]
puts $summary "wns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns"
puts $summary "tns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ns"
puts $summary "hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"
puts $summary "cells [llength [get_cells *]]"
close $summary

save_stage cts
