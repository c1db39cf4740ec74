# Clock insertion of sts_che at one corner, at every register and SRAM clock pin
set corner $::env(INSERTION_CORNER)
set out $::env(INSERTION_OUT)

# Routed layout with this corner's libraries only
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(INSERTION_LIB_FILES) {
    read_liberty $lib
}
read_def $::env(INSERTION_DEF)

# Parasitics ahead of the constraints, as sign-off reads them
read_spef $::env(INSERTION_SPEF)
set ::clock_tree_built 1
read_sdc $::env(INSERTION_SDC)
set_propagated_clock [all_clocks]

# SRAM instances
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [get_cells [$inst getName]]
    }
}
if {![llength $macros]} {
    error "the layout has no SRAM"
}
set macro_names [lmap macro $macros {get_full_name $macro}]

# Sinks of each clock: the clock pins of its rising-edge flops, and every
# clock pin of an SRAM, BIST clocks included, that the clock reaches
set sinks {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set falling [all_registers -clock_pins -fall_clock $name]
    set latches [all_registers -clock_pins -rise_clock $name -level_sensitive]
    if {[llength $falling] || [llength $latches]} {
        error "$name clocks registers that are not rising-edge flops, which are not measured here"
    }
    foreach pin [all_registers -clock_pins -rise_clock $name -edge_triggered] {
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {$cell ni $macro_names} {
            dict lappend sinks [list $name registers] $pin
        }
    }
    foreach macro $macros {
        foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
            if {[get_property $pin is_clock] && $name in [lmap found [get_property $pin clocks] {get_name $found}]} {
                dict lappend sinks [list $name sram] $pin
            }
        }
    }
}

foreach key {{clk registers} {clk sram} {reg_clk registers}} {
    if {![dict exists $sinks $key]} {
        error "no sinks of kind [lindex $key 1] on [lindex $key 0]"
    }
}

# Earliest and latest rising arrival at each sink, with the derates in force
file mkdir $out
set pins_file [open $out/${corner}_pins.tsv w]
puts $pins_file "clock\tkind\tpin\tearly_ns\tlate_ns"
set summary [open $out/$corner.tsv w]
puts $summary "# $::env(INSERTION_DEF) with $::env(INSERTION_SPEF)"
puts $summary "clock\tkind\tsinks\tearliest_ns\tmean_early_ns\tmean_late_ns\tmean_ns\tlatest_ns"

foreach key [lsort [dict keys $sinks]] {
    lassign $key clock kind
    set earlies {}
    set lates {}
    foreach pin [dict get $sinks $key] {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e3 || abs($late) > 1e3} {
            error "$clock has no arrival at [get_full_name $pin] (early $early, late $late)"
        }
        lappend earlies $early
        lappend lates $late
        puts $pins_file [format "%s\t%s\t%s\t%.6f\t%.6f" $clock $kind [get_full_name $pin] $early $late]
    }

    # The mean is taken midway between early and late at each sink, as the
    # port budgets count it
    set count [llength $earlies]
    set mean_early [expr {[tcl::mathop::+ {*}$earlies] / $count}]
    set mean_late [expr {[tcl::mathop::+ {*}$lates] / $count}]
    set mean [expr {($mean_early + $mean_late) / 2}]
    set earliest [tcl::mathfunc::min {*}$earlies]
    set latest [tcl::mathfunc::max {*}$lates]
    puts $summary [format "%s\t%s\t%d\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f" \
        $clock $kind $count $earliest $mean_early $mean_late $mean $latest]
    puts [format "insertion %s %s %s: %d sinks, earliest %.4f, mean %.4f (early %.4f, late %.4f), latest %.4f ns" \
        $corner $clock $kind $count $earliest $mean $mean_early $mean_late $latest]
}
close $pins_file
close $summary

puts "written $out/$corner.tsv"
