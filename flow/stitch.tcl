# Scan chains stitched by location on the placed design
source flow/layout.tcl
load_stage channels
read_constraints $::env(SDC_FUNC)
supply_rules

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set data_pin $::env(SCAN_DATA_PIN)
set clock_pin $::env(SCAN_CLOCK_PIN)
set gate_master $::env(CLOCK_GATE_CELL)

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The clock port behind a clock pin, through clock gates and buffers
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] eq $::gate_master} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set inputs {}
        foreach other [$inst getITerms] {
            if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
                lappend inputs $other
            }
        }
        if {[llength $inputs] != 1} {
            error "clock of [[$iterm getInst] getName] passes [$inst getName], which is no buffer"
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

proc plain_name {name} {
    string map {\\ ""} $name
}

# Scan flops by clock, each as {instance x y}
set domains {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm $data_pin] eq "NULL"} {
        continue
    }
    set clock [clock_port [$inst findITerm $clock_pin]]
    if {$clock eq ""} {
        error "scan flop [$inst getName] has no clock port"
    }
    set box [$inst getBBox]
    dict lappend domains $clock [list $inst [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
}

# Serpentine through bands of rows, upwards or downwards
proc serpentine {flops band upwards} {
    set rows {}
    foreach flop $flops {
        dict lappend rows [expr {int(floor([lindex $flop 2] / $band))}] $flop
    }
    set keys [lsort -integer [dict keys $rows]]
    if {!$upwards} {
        set keys [lreverse $keys]
    }
    set order {}
    set eastwards 1
    foreach key $keys {
        set row [lsort -real -index 1 [dict get $rows $key]]
        if {!$eastwards} {
            set row [lreverse $row]
        }
        lappend order {*}$row
        set eastwards [expr {!$eastwards}]
    }
    return $order
}

# A chain runs up the west half of its stripe and back down the east half,
# so that it starts and ends at the south edge beside the scan pins.
proc chain_order {flops band} {
    set flops [lsort -real -index 1 $flops]
    set half [expr {[llength $flops] / 2}]
    concat [serpentine [lrange $flops 0 $half-1] $band 1] [serpentine [lrange $flops $half end] $band 0]
}

# Chains by clock, in stripes of equal count from west to east
set band $::env(SCAN_BAND)
set chains {}
foreach entry $::env(SCAN_CHAINS) {
    lassign [split $entry :] clock count
    if {![dict exists $domains $clock]} {
        error "no scan flops on $clock"
    }
    set flops [lsort -real -index 1 [dict get $domains $clock]]
    dict unset domains $clock
    set total [llength $flops]
    for {set stripe 0} {$stripe < $count} {incr stripe} {
        set first [expr {$stripe * $total / $count}]
        set last [expr {($stripe + 1) * $total / $count - 1}]
        set order [chain_order [lrange $flops $first $last] $band]
        lappend chains [list $clock [lmap flop $order {lindex $flop 0}]]
    }
}
if {[dict size $domains]} {
    error "scan flops on clocks without a chain: [dict keys $domains]"
}

# A synchronizer's first stage is followed by its own second stage, so
# that no chain ends on it and its output feeds only that flop.
set first_stages {}
foreach chain $chains {
    foreach inst [lindex $chain 1] {
        if {[string match $::env(SCAN_SYNC_FIRST_STAGE) [plain_name [$inst getName]]]} {
            lappend first_stages $inst
        }
    }
}
foreach first $first_stages {
    set net [[$first findITerm Q] getNet]
    set second ""
    foreach load [$net getITerms] {
        if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] findMTerm $data_pin] ne "NULL"} {
            set second [$load getInst]
        }
    }
    if {$second eq ""} {
        error "synchronizer stage [$first getName] drives no second stage"
    }
    set chains [lmap chain $chains {
        list [lindex $chain 0] [lsearch -all -inline -not -exact [lindex $chain 1] $second]
    }]
    set chains [lmap chain $chains {
        set flops [lindex $chain 1]
        set at [lsearch -exact $flops $first]
        if {$at >= 0} {
            set flops [linsert $flops $at+1 $second]
        }
        list [lindex $chain 0] $flops
    }]
}

# Port buffers of the chains
lassign [split $::env(TIE_LOW_CELL) /] tie_master tie_pin
set buffer_master [$db findMaster $::env(SCAN_PORT_BUFFER)]
proc place_near {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
proc port_location {bterm} {
    set box [$bterm getBBox]
    set core [[ord::get_db_block] getCoreArea]
    list [$box xCenter] [expr {max([$box yCenter], [$core yMin])}]
}

# Stitch: scan_in, the flops' SCD and Q in order, scan_out
set ties {}
set index 0
foreach chain $chains {
    lassign $chain clock flops

    set port [$block findBTerm "scan_in\[$index\]"]
    set port_net [$port getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in\[$index\]"]
        $port connect $port_net
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
    place_near $buffer {*}[port_location $port]
    [$buffer findITerm A] connect $port_net
    set previous [odb::dbNet_create $block "scan_in_net_$index"]
    [$buffer findITerm X] connect $previous

    foreach inst $flops {
        set scan_data [$inst findITerm $data_pin]
        set old [$scan_data getNet]
        if {$old ne "NULL"} {
            $scan_data disconnect
            dict set ties [$old getName] $old
        }
        $scan_data connect $previous
        set output [$inst findITerm Q]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "scan_q_[plain_name [$inst getName]]"]
        }
        set previous [$output getNet]
    }

    # The last flop drives a buffer beside it, so the wire to the pin
    # loads the chain alone.
    set last [lindex $flops end]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    place_near $buffer {*}[$last getLocation]
    [$buffer findITerm A] connect $previous
    set chain_end [odb::dbNet_create $block "scan_out_net_$index"]
    [$buffer findITerm X] connect $chain_end
    set port [$block findBTerm "scan_out\[$index\]"]
    set port_net [$port getNet]
    set driver [driver_of $port_net]
    if {$driver eq ""} {
        error "scan_out\[$index\] has no driver"
    }
    set inputs [lmap iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal]} {set iterm} else continue
    }]
    if {[llength $inputs] == 1} {
        set input [lindex $inputs 0]
        set old [$input getNet]
        $input disconnect
        dict set ties [$old getName] $old
        $input connect $chain_end
    } else {
        $driver disconnect
        [$buffer findITerm X] disconnect
        odb::dbNet_destroy $chain_end
        [$buffer findITerm X] connect $port_net
    }
    incr index
}

# Tie cells that no longer drive anything go
set removed 0
dict for {name net} $ties {
    set loads 0
    set tie_cells {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $tie_master} {
            lappend tie_cells [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach inst $tie_cells {
            odb::dbInst_destroy $inst
            incr removed
        }
        odb::dbNet_destroy $net
    }
}

# Every scan flop has its data on a chain, none on a tie
set loose 0
foreach inst [$block getInsts] {
    set scan_data [$inst findITerm $data_pin]
    if {$scan_data eq "NULL" || $scan_data eq ""} {
        continue
    }
    set driver [driver_of [$scan_data getNet]]
    if {$driver eq "" || [[[$driver getInst] getMaster] getName] eq $tie_master} {
        incr loose
    }
}
if {$loose} {
    error "$loose scan flops are left off the chains"
}

# Chain order for the shift simulation
set file [open $::env(OUT)/scan_chains.txt w]
puts $file "# scan chains of $::env(DESIGN_NAME): chain, clock, length, then the flops from scan_in to scan_out"
set index 0
set summary {}
foreach chain $chains {
    lassign $chain clock flops
    puts $file "chain $index $clock [llength $flops]"
    set length 0.0
    set previous ""
    foreach inst $flops {
        puts $file [plain_name [$inst getName]]
        lassign [$inst getLocation] x y
        if {$previous ne ""} {
            lassign $previous x0 y0
            set length [expr {$length + (abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
        }
        set previous [list $x $y]
    }
    lappend summary [format "chain %d on %s: %d flops, %.0f um between flops" $index $clock [llength $flops] $length]
    incr index
}
close $file

# Legal rows, and the new wires within the design rules
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect
check_supplies

set file [open $::env(OUT)/stitch_summary.txt w]
puts $file [join $summary \n]
puts $file "tie cells removed $removed"
close $file
puts [join $summary \n]

save_stage stitch
