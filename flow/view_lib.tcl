# Liberty view and parasitics of sts_che at one corner, in a session of its own
set corner $::env(VIEW_CORNER)
set out $::env(VIEWS_OUT)

# Only this corner's libraries are loaded. With several corners in one
# session the model writer gives every view the slow corner's arcs.
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(VIEW_LIB_FILES) {
    read_liberty $lib
}
read_def $::env(VIEW_DEF)

# Constraints as after the tree, so that port budgets count from the mean
# clock arrival and the clocks are propagated
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Parasitics: extracted from the routed layout with this corner's rules, or
# estimated from the placement of a layout that has no wires yet
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(VIEW_RULES)
    write_spef $out/sts_che_$corner.spef
    read_spef $out/sts_che_$corner.spef
    puts "parasitics extracted with $::env(VIEW_RULES)"
} else {
    source $::env(LAYER_PARASITICS_FILE)
    estimate_parasitics -placement
    puts "parasitics estimated from the placement"
}

# Timing of the copy as the view sees it
set report $out/sts_che_$corner.rpt
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_clock_latency -digits 3 >> $report
report_checks -path_delay max -to [get_ports east_*] -group_path_count 4 -format end -digits 3 >> $report
report_checks -path_delay min -to [get_ports east_*] -group_path_count 4 -format end -digits 3 >> $report
report_checks -path_delay max -through [get_ports west_*] -group_path_count 4 -format end -digits 3 >> $report
report_checks -path_delay min -through [get_ports west_*] -group_path_count 4 -format end -digits 3 >> $report

write_timing_model -library_name sts_che_$corner -cell_name sts_che $out/sts_che_$corner.raw.lib

# The model writer derates the setup and hold checks but leaves the
# clock-to-output arcs at their plain delay. We scale those arcs, early
# and late tables alike, by the late derate of the constraints, so that
# each arc holds the late value that the row's instance derates expect.
set file [open $::env(VIEW_SDC)]
set sdc [read $file]
close $file
set late [lsort -unique [lmap {line value} [regexp -all -inline -line {^set_timing_derate -late ([0-9.]+) -(?:cell|net)_delay$} $sdc] {set value}]]
if {[llength $late] != 1} {
    error "expected one late derate on cells and nets in $::env(VIEW_SDC), found '$late'"
}

set file [open $out/sts_che_$corner.raw.lib]
set lines [split [read $file] \n]
close $file
set file [open $out/sts_che_$corner.lib w]
set type ""
set scaling 0
set scaled 0
foreach line $lines {
    if {[regexp {timing_type : (\w+);} $line -> type]} {
        set scaling 0
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line] && $type in {rising_edge falling_edge}} {
        set scaling 1
        incr scaled
    } elseif {[regexp {^\s*\}} $line]} {
        set scaling 0
    } elseif {$scaling && [regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head numbers tail]} {
        set numbers [lmap number [split $numbers ,] {format %.5f [expr {$number * $late}]}]
        set line $head[join $numbers ,]$tail
    }
    puts $file $line
}
close $file
puts "clock-to-output tables scaled by $late: $scaled"
