# LEF abstract of sts_che
set out $::env(VIEWS_OUT)

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(VIEW_DEF)

# Supply pins on TopMetal1
set block [ord::get_db_block]
foreach name {VDD VSS} {
    set layers {}
    foreach bpin [[$block findBTerm $name] getBPins] {
        foreach box [$bpin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    if {"TopMetal1" ni $layers} {
        error "supply pin $name has no shape on TopMetal1"
    }
}

# Obstructions keep their detail within 10 um of the outline, where the
# pins and the seams are, and close over the rest.
write_abstract_lef -edge_detail 10 $out/sts_che.raw.lef

# The closed interior would also cover the TopMetal1 supply pins, which are
# the only TopMetal1 shapes of the macro, so that layer's obstruction goes.
set file [open $out/sts_che.raw.lef]
set lines [split [read $file] \n]
close $file
set file [open $out/sts_che.lef w]
set in_obstruction 0
set skipping 0
set dropped 0
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
        set skipping [expr {$layer eq "TopMetal1"}]
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
        set in_obstruction 0
        set skipping 0
    }
    if {$skipping} {
        incr dropped
        continue
    }
    puts $file $line
}
close $file
puts "TopMetal1 obstruction lines dropped: $dropped"
