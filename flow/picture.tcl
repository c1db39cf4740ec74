# Picture of the macro, drawn from its DEF without the power grid
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The grid and its pins would hide the cells at this scale
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
    }
}

# An ECO's picture keeps only the SRAMs and the cells whose names match
# its patterns, with no wires, so that the few new cells can be seen.
if {[info exists ::env(PICTURE_ONLY)]} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set name [string map {\\ ""} [$inst getName]]
        set keep 0
        foreach pattern $::env(PICTURE_ONLY) {
            if {[string match $pattern $name]} {
                set keep 1
            }
        }
        if {!$keep} {
            odb::dbInst_destroy $inst
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
save_image -width 640 $::env(PICTURE)
