# Hand-off constraints of sts_che for one mode and corner, as plain SDC
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set source_sdc $::env(HANDOFF_SOURCE_SDC)
set out $::env(HANDOFF_SDC)

# Routed layout at this corner only
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(HANDOFF_LIB_FILES) {
    read_liberty $lib
}
read_def $::env(HANDOFF_DEF)

# The parasitics are read ahead of the constraints, as sign-off reads them,
# so that the reference registers are chosen on the extracted clock tree.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $source_sdc
set_propagated_clock [all_clocks]

# The constraints are run a second time in an interpreter of their own, in
# which every SDC command writes itself out with its arguments resolved.
# Queries come back as their own text.
set recorder [interp create]
set written {}
set queries {}
set references {}

proc query {command args} {
    set text "\[[join [concat $command [lmap arg $args {list $arg}]]]\]"
    dict set ::queries $text 1
    return $text
}

proc argument {value} {
    if {[dict exists $::queries $value]} {
        return $value
    }
    if {[string is double -strict $value]} {
        return [format %.9g $value]
    }
    return [list $value]
}

proc record {command args} {
    lappend ::written [join [concat $command [lmap arg $args {argument $arg}]]]
    return ""
}

# at_mean_arrival gives the recorder a mark in place of the reference pin,
# and each port delay with that mark takes the pin's clock arrival into its
# value, late for -max and early for -min. That is how sign-off's timer
# reads a reference pin, on input and output delays alike and without
# reconvergence credit.
proc reference {clock} {
    lassign [at_mean_arrival $clock] clock_option name pin_option pin
    if {$pin_option ne "-reference_pin"} {
        error "at_mean_arrival $clock names no reference pin, so the clock tree is not seen"
    }
    set pin_name [get_full_name $pin]
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp "\\($name \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $text -> early late]} {
        error "no rising arrival of $name at $pin_name in: $text"
    }
    dict set ::references $name [list $pin_name $early $late [mean_clock_arrival $name]]
    return [list -clock $name -reference_pin "@mean_arrival $name"]
}

proc port_delay {command args} {
    set options {}
    set values {}
    set sides {}
    set clock ""
    for {set i 0} {$i < [llength $args]} {incr i} {
        set arg [lindex $args $i]
        if {$arg eq "-reference_pin" && [string match "@mean_arrival *" [lindex $args $i+1]]} {
            set clock [lindex $args [incr i] 1]
        } elseif {$arg in {-clock -reference_pin}} {
            lappend options $arg [lindex $args [incr i]]
        } elseif {$arg in {-max -min}} {
            lappend sides [string range $arg 1 end]
        } elseif {[string match "-*" $arg] && ![string is double -strict $arg]} {
            lappend options $arg
        } else {
            lappend values $arg
        }
    }
    if {[llength $values] != 2} {
        error "$command $args: expected a delay and a port list"
    }
    lassign $values delay ports
    if {$clock eq ""} {
        record $command {*}$options {*}[lmap side $sides {string cat - $side}] $delay $ports
        return ""
    }
    if {![llength $sides]} {
        set sides {max min}
    }
    lassign [dict get $::references $clock] pin early late
    foreach side $sides {
        set arrival [dict get [list max $late min $early] $side]
        set sign [dict get {set_input_delay 1 set_output_delay -1} $command]
        set value [format %.4f [expr {$delay + $sign * $arrival}]]
        record $command {*}$options -$side $value $ports
    }
    return ""
}

proc source_file {path} {
    if {$path ne "/opt/signoff/sdc.tcl"} {
        error "the constraints source $path, which the hand-off set can't hold"
    }
    return ""
}

foreach command {get_ports get_pins get_cells get_nets get_clocks all_clocks all_inputs all_outputs all_registers} {
    interp alias $recorder $command {} query $command
}
foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_groups
    set_timing_derate set_case_analysis set_driving_cell set_load set_max_capacitance set_max_transition
    set_max_fanout set_input_transition set_max_delay set_min_delay set_false_path set_multicycle_path
    set_disable_timing group_path} {
    interp alias $recorder $command {} record $command
}
foreach command {set_input_delay set_output_delay} {
    interp alias $recorder $command {} port_delay $command
}
interp alias $recorder at_mean_arrival {} reference
$recorder eval {rename source {}}
interp alias $recorder source {} source_file

# Paragraphs of the source, each with its comments and its commands. A
# paragraph that writes nothing, such as the one that sources the sign-off
# procedures, is left out with its comments.
set file [open $source_sdc]
set paragraphs [regexp -all -inline {(?:[^\n]+\n?)+} [read $file]]
close $file

set body {}
foreach paragraph $paragraphs {
    set comments {}
    set lines {}
    set command ""
    foreach line [split [string trimright $paragraph] \n] {
        if {$command eq "" && [string match "#*" [string trim $line]]} {
            lappend comments $line
            continue
        }
        append command $line \n
        if {![info complete $command]} {
            continue
        }
        set ::written {}
        $recorder eval $command
        set command ""
        if {[llength $::written]} {
            lappend lines {*}$comments {*}$::written
            set comments {}
        }
    }
    if {$command ne ""} {
        error "$source_sdc ends inside a command: $command"
    }
    if {[llength $lines]} {
        lappend body [join $lines \n]
    }
}
interp delete $recorder

if {![dict size $references]} {
    error "$source_sdc sets no port budget against the mean clock arrival"
}

# Clocks are propagated, since the layout holds its tree
set clocks_at [lsearch -regexp $body {(^|\n)create_clock }]
if {$clocks_at < 0} {
    error "$source_sdc creates no clock"
}
lset body $clocks_at "[lindex $body $clocks_at]\nset_propagated_clock \[all_clocks\]"

# Header
set lines [list "# Generated by flow/handoff_sdc.tcl from $source_sdc on the routed sts_che, mode $mode, corner $corner"]
lappend lines "# Port budgets count from the clock arrival at the register nearest the mean arrival of its clock."
lappend lines "# Input delays add that arrival to the budget and output delays subtract it, the late arrival"
lappend lines "# in -max and the early one in -min. Arrivals at this corner in ns:"
dict for {clock values} $references {
    lassign $values pin early late mean
    lappend lines [format "#   %s at %s, early %.4f, late %.4f (mean of all registers %.4f)" $clock $pin $early $late $mean]
}

set file [open $out w]
puts $file [join $lines \n]
puts $file ""
puts $file [join $body \n\n]
close $file

dict for {clock values} $references {
    lassign $values pin early late mean
    puts [format "reference %s: %s, early %.4f, late %.4f, mean %.4f" $clock $pin $early $late $mean]
}
puts "written $out"
