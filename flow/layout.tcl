# Procedures shared by the stages after repair
source flow/common.tcl

# Supply rules as the power grid stage set them, for cells added later
proc supply_rules {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VDD -pin_pattern {^VDD!$}
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VSS -pin_pattern {^VSS!$}
}

# A port whose net reaches one cell keeps that cell, the buffer that the
# repair stage put there, so that no later repair takes it out for timing.
proc keep_port_buffers {} {
    set kept 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set iterms [$net getITerms]
        if {[llength $iterms] == 1} {
            [[lindex $iterms 0] getInst] setDoNotTouch 1
            incr kept
        }
    }
    return $kept
}
