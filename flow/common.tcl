# Procedures shared by the layout stages

# Both corners are loaded, because setup binds at the slow one and the
# inputs' hold at the fast one, which a slow-only repair left 68 endpoints
# short of.
proc load_kit {} {
    foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    define_corners slow fast
    foreach lib $::env(SLOW_LIB_FILES) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIB_FILES) {
        read_liberty -corner fast $lib
    }
}

# A stage starts from the one before it, as saved in the build folder
proc load_stage {stage} {
    load_kit
    read_def $::env(OUT)/$stage.def
    set_dont_use $::env(DONT_USE_CELLS)
    source $::env(LAYER_PARASITICS_FILE)
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

proc save_stage {stage} {
    write_db $::env(OUT)/$stage.odb
    write_def $::env(OUT)/$stage.def
}

# The constraints are read with every query made strict, so that a name
# or pattern that matches nothing stops the stage instead of leaving a
# warning. Each pattern of a list is tried on its own.
proc read_constraints {sdc} {
    set queries {get_ports get_pins get_cells get_nets get_clocks}
    foreach query $queries {
        rename $query ::strict_$query
        proc $query {args} [string map [list QUERY $query] {
            set found [::strict_QUERY {*}$args]
            if {"-quiet" in $args} {
                return $found
            }
            if {"-of_objects" in $args || ![llength $args]} {
                set tries [list $args $found]
            } else {
                set tries {}
                foreach pattern [lindex $args end] {
                    lappend tries $pattern [::strict_QUERY {*}[lrange $args 0 end-1] $pattern]
                }
            }
            foreach {pattern some} $tries {
                if {![llength $some]} {
                    error "QUERY $pattern matches nothing"
                }
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $sdc} message]
    foreach query $queries {
        rename $query {}
        rename ::strict_$query $query
    }
    if {$failed} {
        error "$sdc: $message"
    }

    set report $::env(OUT)/unconstrained.txt
    check_setup -verbose -unconstrained_endpoints > $report
    set file [open $report]
    set text [string trim [read $file]]
    close $file
    if {$text ne ""} {
        puts $text
        error "$sdc leaves endpoints unconstrained, listed in $report"
    }
}

# Macros must sit inside the core, on the manufacturing grid, unturned and
# apart from each other.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macro $name is [$inst getPlacementStatus], not fixed"
        }
        if {[$inst getOrient] ni {R0 MX}} {
            error "macro $name is turned to [$inst getOrient]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        foreach edge $edges {
            if {$edge % $grid} {
                error "macro $name is off the manufacturing grid"
            }
        }
        foreach {other other_edges} $boxes {
            lassign $other_edges x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                error "macros $name and $other overlap"
            }
        }
        lappend boxes $name $edges
    }
    if {[llength $boxes] == 0} {
        error "no macros found"
    }
}

# Every supply pin of every cell and macro is on a supply net
proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} {
                continue
            }
            if {[$iterm getNet] eq "NULL" || ![[$iterm getNet] isSpecial]} {
                lappend open [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins are unconnected, such as [lrange $open 0 4]"
    }
}
