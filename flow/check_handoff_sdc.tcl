# Worst slack of each clock and port group of sts_che at one corner, from the hand-off set or the layout
set method $::env(CHECK_METHOD)
set table_file $::env(CHECK_TABLE)

# The hand-off run reads the hand-off netlist, parasitics and constraints,
# and of the rest only the kit's views. The layout run reads the routed
# layout with the project's constraints and the sign-off procedures, the
# parasitics ahead of the constraints, as sign-off reads them. A timer that
# builds a database from the netlist needs the kit's LEF too.
if {[llength [info commands read_lef]]} {
    foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
}
foreach lib $::env(CHECK_LIB_FILES) {
    read_liberty $lib
}
if {$method eq "handoff"} {
    read_verilog $::env(CHECK_NETLIST)
    link_design sts_che
    read_spef $::env(CHECK_SPEF)

    # A query that matches nothing would drop its constraint with only a
    # warning, so here every pattern of a query must match. The patterns are
    # tried quietly first, because the timer's warning fails inside a proc
    # that expands its arguments.
    foreach query {get_ports get_pins get_cells get_nets get_clocks} {
        rename $query ::strict_$query
        proc $query {args} [string map [list QUERY $query] {
            if {[llength $args] && "-quiet" ni $args && "-of_objects" ni $args} {
                foreach pattern [lindex $args end] {
                    if {![llength [::strict_QUERY -quiet {*}[lrange $args 0 end-1] $pattern]]} {
                        error "QUERY $pattern matches nothing"
                    }
                }
            }
            return [::strict_QUERY {*}$args]
        }]
    }
    read_sdc $::env(CHECK_SDC)
} elseif {$method eq "layout"} {
    read_def $::env(CHECK_DEF)
    read_spef $::env(CHECK_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(CHECK_SDC)
    set_propagated_clock [all_clocks]
} else {
    error "CHECK_METHOD is $method, not handoff or layout"
}

# Port groups
set groups {
    sample  {sample_i[*] sample_q[*]}
    readout {readout_data[*] readout_valid readout_last readout_ready}
    cfg     {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] cfg_ack cfg_rdata[*]}
    west    {west_*}
    east    {east_*}
    bist    {bist_*}
    scan    {scan_in[*] scan_out[*]}
    reset   {rst_n reg_rst_n}
}

proc worst {check arguments} {
    set delay [dict get {setup max hold min} $check]
    set paths [find_timing_paths {*}$arguments -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    set found {}
    foreach path $paths {
        set slack [get_property $path slack]
        if {$found eq "" || $slack < [lindex $found 0]} {
            set found [list $slack [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
    return $found
}

set table [open $table_file w]
puts $table "group\tcheck\tslack_ns\tstartpoint\tendpoint"
proc row {group check found} {
    if {$found eq ""} {
        puts $::table "$group\t$check\tnone\t-\t-"
    } else {
        lassign $found slack start end
        puts $::table [format "%s\t%s\t%.4f\t%s\t%s" $group $check $slack $start $end]
    }
}

# Each clock, by the paths that it captures, and the design as a whole
foreach check {setup hold} {
    foreach clock {clk reg_clk} {
        row $clock $check [worst $check [list -to [get_clocks $clock]]]
    }
    row design $check [worst $check {}]
}

# Each port group, from its inputs and to its outputs
foreach {group patterns} $groups {
    set inputs {}
    set outputs {}
    foreach port [get_ports $patterns] {
        if {[get_property $port direction] eq "input"} {
            lappend inputs $port
        } else {
            lappend outputs $port
        }
    }
    if {![llength $inputs] && ![llength $outputs]} {
        error "port group $group matches no port"
    }
    foreach check {setup hold} {
        set found {}
        foreach {option ports} [list -from $inputs -to $outputs] {
            if {![llength $ports]} {
                continue
            }
            set some [worst $check [list $option $ports]]
            if {$some ne "" && ($found eq "" || [lindex $some 0] < [lindex $found 0])} {
                set found $some
            }
        }
        row $group $check $found
    }
}
close $table
puts "written $table_file"
