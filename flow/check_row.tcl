# Seam paths of sts_che_row at one corner, timed from the views or flat
set corner $::env(ROW_CORNER)
set method $::env(ROW_METHOD)
set out $::env(ROW_CHECK_OUT)
set copies {0 1 2 3}
set signals {polarity pulse segment_sync packet_sync}

foreach lib $::env(ROW_LIB_FILES) {
    read_liberty $lib
}

# The views run reads the copies' Liberty views and the constraints as
# written. The flat run reads each copy's netlist and parasitics, and
# drops the constraints' instance derates on the copies, so that the
# design-wide derates reach every cell and wire, as in the copy's own
# constraints.
if {$method eq "views"} {
    read_liberty $::env(ROW_VIEW)
    read_verilog $::env(ROW_NETLIST)
    link_design sts_che_row
    read_sdc $::env(ROW_SDC)
} else {
    read_verilog $::env(COPY_NETLIST)
    read_verilog $::env(ROW_NETLIST)
    link_design sts_che_row
    foreach copy $copies {
        read_spef -path u_copy_$copy $::env(COPY_SPEF)
    }

    # Each copy's SPEF stops at its edge, so the seam nets are read once
    # more, joined across the seams.
    read_spef $::env(SEAM_SPEF)

    set file [open $::env(ROW_SDC)]
    set lines [split [read $file] \n]
    close $file
    set flat_sdc $out/flat_$corner.sdc
    set file [open $flat_sdc w]
    set dropped 0
    foreach line $lines {
        if {[regexp {^set_timing_derate .*\[get_cells u_copy_\*\]} $line]} {
            incr dropped
            continue
        }
        puts $file $line
    }
    close $file
    if {$dropped != 2} {
        error "expected two instance derates on the copies in $::env(ROW_SDC), found $dropped"
    }
    read_sdc $flat_sdc
}

# Clocks are propagated in both runs, as sign-off times the row. With
# ideal clocks the views run would move each copy's clock pin ahead by the
# insertion that its view gives.
set_propagated_clock [all_clocks]

# Every path from east_ of copy c to the registers behind west_ of copy
# c + 1, which is the only load of that pin. The views give one check per
# pin, flat timing one per register.
set table [open $out/${method}_$corner.tsv w]
puts $table "seam\tsignal\tcheck\tslack_ns\tstartpoint\tendpoint"
foreach seam {0 1 2} {
    set next [expr {$seam + 1}]
    foreach signal $signals {
        set east [get_pins u_copy_$seam/east_$signal]
        foreach {check delay} {setup max hold min} {
            set paths [find_timing_paths -through $east -path_delay $delay \
                -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
            if {![llength $paths]} {
                error "no $check path from u_copy_$seam/east_$signal to u_copy_$next"
            }
            foreach path $paths {
                puts $table [format "%d\t%s\t%s\t%.4f\t%s\t%s" $seam $signal $check \
                    [get_property $path slack] \
                    [get_full_name [get_property $path startpoint]] \
                    [get_full_name [get_property $path endpoint]]]
            }
        }
    }
}
close $table

# One seam path in full, for the run record
set report $out/${method}_$corner.rpt
report_checks -through [get_pins u_copy_0/east_segment_sync] \
    -path_delay max -format full_clock_expanded -fields {slew cap} -digits 3 > $report
report_checks -through [get_pins u_copy_0/east_segment_sync] \
    -path_delay min -format full_clock_expanded -fields {slew cap} -digits 3 >> $report
