# Functional ECO on a routed layout (1.0 for release 1.1, the first 1.2
# layout for the readout repair): the plan's cells and flops go onto free
# sites beside the nets they join, every cell of the start stays where it
# is, and only the touched nets are routed again.
source flow/layout.tcl
load_kit
read_def $::env(ECO_START_DEF)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(LAYER_PARASITICS_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
supply_rules

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set out $::env(OUT)
set fill_masters $::env(FILL_CELLS)
set ::prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco1"}]

# Start figures
set start_instances [llength [$block getInsts]]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# The router keeps the 1.0 routes of every net that no edit touches.
global_route -start_incremental

proc layout_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_instance {name} {
    set inst [$::block findInst [layout_name $name]]
    if {$inst eq "NULL"} {
        error "no instance $name in the layout"
    }
    return $inst
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_buffer {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc is_filler {inst} {
    expr {[[$inst getMaster] getName] in $::fill_masters}
}

# Antenna diodes are no loads: they neither count to the fanout nor keep a
# net alive.
proc is_diode {inst} {
    string match sg13g2_antenna* [[$inst getMaster] getName]
}

proc signal_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && ![is_diode [$iterm getInst]]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Nets that touched an edit, whose wires go
set touched {}
proc touch {net} {
    dict set ::touched [$net getName] $net
}

# Plan
set file [open $::env(ECO_PLAN)]
set plan {}
foreach line [split [read $file] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lappend plan $line
}
close $file

set scan_map {}
foreach pair $::env(SCAN_FLOP_MAP) {
    lassign [split $pair :] plain scan
    dict set scan_map $plain $scan
}

# New instances: scan twins for the flops, and the cones' gates
set new_instances {}
set new_flops {}
foreach line $plan {
    lassign $line kind name master
    if {$kind ni {flop cell}} {
        continue
    }
    if {$kind eq "flop"} {
        if {![dict exists $scan_map $master]} {
            error "flop $name of $master has no scan twin"
        }
        set master [dict get $scan_map $master]
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] [layout_name $name]]
    if {$inst eq "NULL"} {
        error "cannot create $name"
    }
    dict set new_instances [$inst getName] $inst
    if {$kind eq "flop"} {
        lappend new_flops $inst
    }
}

# A net of the plan, or the net that an existing pin drives
set tie_count 0
proc plan_net {kind arguments} {
    switch $kind {
        net {
            set name [layout_name [lindex $arguments 0]]
            set net [$::block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block $name]
            }
            return $net
        }
        state - driver {
            lassign $arguments name pin
            set iterm [[find_instance $name] findITerm $pin]
            if {[$iterm getNet] eq "NULL"} {
                error "$name/$pin drives no net"
            }
            return [$iterm getNet]
        }
        port {
            set net [[$::block findBTerm [lindex $arguments 0]] getNet]
            set loads [signal_loads $net]
            if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
                set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
            }
            return $net
        }
        tie {
            set master [expr {[lindex $arguments 0] ? "sg13g2_tiehi" : "sg13g2_tielo"}]
            set pin [expr {[lindex $arguments 0] ? "L_HI" : "L_LO"}]
            set name ${::prefix}_tie_[incr ::tie_count]
            set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
            dict set ::new_instances $name $inst
            set net [odb::dbNet_create $::block ${name}_out]
            [$inst findITerm $pin] connect $net
            return $net
        }
    }
    error "unknown reference $kind"
}

# Connections. A pin of a 1.0 register that is moved to a new cone leaves
# its old net, whose dead gates are swept below.
set released {}
set clock_pins {}
foreach line $plan {
    lassign $line kind name pin reference
    if {$kind eq "clock"} {
        lappend clock_pins [list [find_instance $name] $pin $reference [lrange $line 4 end]]
        continue
    }
    if {$kind ne "connect"} {
        continue
    }
    set iterm [[find_instance $name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        touch $old
        lappend released $old
    }
    set net [plan_net $reference [lrange $line 4 end]]
    $iterm connect $net
    touch $net
}

proc pin_place {iterm} {
    set box [[$iterm getInst] getBBox]
    list [$box xCenter] [$box yCenter]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Fanout: where the new loads take a 1.0 net over the limit, a copy of its
# driver takes the new loads. Behind a register or macro the copy is a
# buffer, and it also takes the old loads farthest from the driver that
# the net has over the limit. A copy's inputs are checked in turn.
set fanout_limit 8
set copies 0
set queue [dict values $touched]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[$net isSpecial] || [llength [signal_loads $net]] <= $fanout_limit} {
        continue
    }
    set driver [driver_of $net]
    if {$driver eq "" || [dict exists $new_instances [[$driver getInst] getName]]} {
        continue
    }
    set added {}
    set old {}
    foreach iterm [signal_loads $net] {
        if {[dict exists $new_instances [[$iterm getInst] getName]]} {
            lappend added $iterm
        } else {
            lappend old $iterm
        }
    }
    if {![llength $added]} {
        continue
    }
    set before [llength [signal_loads $net]]
    set source [$driver getInst]
    set copy_name ${::prefix}_copy_[incr copies]
    set copy_net [odb::dbNet_create $block ${copy_name}_out]
    if {[[$source getMaster] isSequential] || [[$source getMaster] isBlock]} {
        set copy [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] $copy_name]
        [$copy findITerm A] connect $net
        [$copy findITerm X] connect $copy_net
        set origin [pin_place $driver]
        set by_distance [lsort -real -decreasing -index 0 [lmap iterm $old {list [distance $origin [pin_place $iterm]] $iterm}]]
        set surplus [expr {[llength $old] + 1 - $fanout_limit}]
        foreach entry [lrange $by_distance 0 [expr {$surplus - 1}]] {
            lappend added [lindex $entry 1]
        }
    } else {
        set copy [odb::dbInst_create $block [$source getMaster] $copy_name]
        foreach iterm [$source getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || [$other isSpecial]} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                [$copy findITerm [[$iterm getMTerm] getName]] connect $copy_net
            } else {
                [$copy findITerm [[$iterm getMTerm] getName]] connect $other
                touch $other
                lappend queue $other
            }
        }
    }
    foreach iterm $added {
        $iterm disconnect
        $iterm connect $copy_net
    }
    touch $copy_net
    dict set new_instances $copy_name $copy
    puts "eco: [$net getName] had $before loads, [llength $added] moved to $copy_name"
}

# Dead gates: a cell whose outputs reach nothing goes, and so do the cells
# that fed only it. Registers, macros and ports stay.
set removed {}
set queue $released
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[$net isSpecial] || [llength [signal_loads $net]] || [llength [$net getBTerms]]} {
        continue
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
        continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [dict exists $new_instances [$inst getName]]} {
        continue
    }
    set live 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
            && ([llength [signal_loads [$iterm getNet]]] || [llength [[$iterm getNet] getBTerms]])} {
            set live 1
        }
    }
    if {$live} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$other isSpecial]} {
            continue
        }
        touch $other
        if {![$iterm isOutputSignal]} {
            lappend queue $other
            continue
        }
        foreach load [$other getITerms] {
            if {[is_diode [$load getInst]]} {
                lappend removed [[$load getInst] getName]
                odb::dbInst_destroy [$load getInst]
            }
        }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
}
foreach name [dict keys $touched] {
    set net [dict get $touched $name]
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched $name
        odb::dbNet_destroy $net
    }
}
puts "eco: [dict size $new_instances] cells added by the plan, [llength $removed] removed as dead"

# Target places: each new cell at the mean of the pins that it joins,
# repeated so that cells between new cells settle between their ends
set targets {}
foreach name [dict keys $new_instances] {
    dict set targets $name {}
}
for {set round 0} {$round < 20} {incr round} {
    foreach name [dict keys $new_instances] {
        set inst [dict get $new_instances $name]
        set xs 0.0
        set ys 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            foreach other [$net getITerms] {
                set other_name [[$other getInst] getName]
                if {$other_name eq $name} {
                    continue
                }
                if {[dict exists $new_instances $other_name]} {
                    set place [dict get $targets $other_name]
                    if {$place eq ""} {
                        continue
                    }
                } else {
                    set place [pin_place $other]
                }
                set xs [expr {$xs + [lindex $place 0]}]
                set ys [expr {$ys + [lindex $place 1]}]
                incr count
            }
        }
        if {$count} {
            dict set targets $name [list [expr {$xs / $count}] [expr {$ys / $count}]]
        }
    }
}

# Buffer trees: a pin that joins a buffered net takes the copy of that net
# nearest its cell, where the tree has room under the fanout limit.
proc tree_nets {root} {
    set nets [list $root]
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [signal_loads $net] {
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                set next [[$inst findITerm X] getNet]
                if {$next ne "NULL"} {
                    lappend nets $next
                    lappend queue $next
                }
            }
        }
    }
    return $nets
}

proc net_place {net} {
    set driver [driver_of $net]
    if {$driver ne ""} {
        return [pin_place $driver]
    }
    set box [[lindex [$net getBTerms] 0] getBBox]
    list [$box xCenter] [$box yCenter]
}

set moved_to_tree 0
foreach name [dict keys $new_instances] {
    set inst [dict get $new_instances $name]
    set place [dict get $targets $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$iterm isOutputSignal]} {
            continue
        }
        set driver [driver_of $net]
        if {$driver eq "" || [dict exists $new_instances [[$driver getInst] getName]]} {
            continue
        }
        set best $net
        set best_distance [distance $place [net_place $net]]
        foreach other [lrange [tree_nets $net] 1 end] {
            if {[llength [signal_loads $other]] >= $fanout_limit} {
                continue
            }
            set other_distance [distance $place [net_place $other]]
            if {$other_distance < $best_distance} {
                set best $other
                set best_distance $other_distance
            }
        }
        if {$best ne $net} {
            $iterm disconnect
            $iterm connect $best
            touch $best
            incr moved_to_tree
        }
    }
}
puts "eco: $moved_to_tree pins moved to a nearer copy of their net"

# Scan: each new flop joins the chain of its clock at the flop nearest to
# it, ahead of that flop's successor, and takes the nearest scan enable.
set chains {}
set file [open $::env(ECO_CHAINS)]
set chain_header {}
set current ""
foreach line [split [read $file] \n] {
    if {[string index $line 0] eq "#"} {
        lappend chain_header $line
        continue
    }
    if {[lindex $line 0] eq "chain"} {
        set current [lindex $line 1]
        dict set chains $current clock [lindex $line 2]
        dict set chains $current flops {}
        continue
    }
    if {$line ne ""} {
        dict with chains $current {
            lappend flops $line
        }
    }
}
close $file

set scan_enable [plan_net port $::env(SCAN_ENABLE_PORT)]
foreach flop $new_flops {
    set name [$flop getName]
    set place [dict get $targets $name]
    set best ""
    set best_distance inf
    dict for {chain fields} $chains {
        set flops [dict get $fields flops]
        for {set index 0} {$index < [llength $flops] - 1} {incr index} {
            set other [find_instance [lindex $flops $index]]
            set other_distance [distance $place [pin_place [$other findITerm Q]]]
            if {$other_distance < $best_distance} {
                set best [list $chain $index]
                set best_distance $other_distance
            }
        }
    }
    lassign $best chain index
    set flops [dict get $chains $chain flops]
    set successor [find_instance [lindex $flops [expr {$index + 1}]]]
    set scan_in [$successor findITerm $::env(SCAN_DATA_PIN)]
    set net [$scan_in getNet]
    $scan_in disconnect
    [$flop findITerm $::env(SCAN_DATA_PIN)] connect $net
    $scan_in connect [[$flop findITerm Q] getNet]
    touch $net
    touch [[$flop findITerm Q] getNet]
    dict set chains $chain flops [linsert $flops [expr {$index + 1}] [string map {\\ ""} $name]]
    puts "eco: $name joins chain $chain after [lindex $flops $index]"

    set best $scan_enable
    set best_distance [distance $place [net_place $scan_enable]]
    foreach other [tree_nets $scan_enable] {
        if {[llength [signal_loads $other]] >= $fanout_limit} {
            continue
        }
        set other_distance [distance $place [net_place $other]]
        if {$other_distance < $best_distance} {
            set best $other
            set best_distance $other_distance
        }
    }
    [$flop findITerm $::env(SCAN_ENABLE_PIN)] connect $best
    touch $best
}

set file [open $out/scan_chains.txt w]
puts $file [join $chain_header \n]
dict for {chain fields} $chains {
    puts $file "chain $chain [dict get $fields clock] [llength [dict get $fields flops]]"
    puts $file [join [dict get $fields flops] \n]
}
close $file

# Clocks: the nearest leaf of the flop's own tree with room under the
# fanout limit. A tree of inverters has leaves of both polarities, and only
# those with an even count of inverters above them carry the clock.
proc clock_leaves {root} {
    set leaves {}
    set queue [list [list $root 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net inverted
        set queue [lrange $queue 1 end]
        set registers 0
        foreach iterm [signal_loads $net] {
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                lappend queue [list [[$inst findITerm X] getNet] $inverted]
            } elseif {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
                lappend queue [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
            } elseif {[[$inst getMaster] isSequential]} {
                incr registers
            }
        }
        if {$registers && !$inverted} {
            lappend leaves $net
        }
    }
    return $leaves
}

foreach entry $clock_pins {
    lassign $entry flop pin kind arguments
    if {$kind eq "port"} {
        set root [[$block findBTerm [lindex $arguments 0]] getNet]
    } else {
        set root [plan_net $kind $arguments]
    }
    set place [dict get $targets [$flop getName]]
    set best ""
    set best_distance inf
    foreach leaf [clock_leaves $root] {
        if {[llength [signal_loads $leaf]] >= $fanout_limit} {
            continue
        }
        set leaf_distance [distance $place [net_place $leaf]]
        if {$leaf_distance < $best_distance} {
            set best $leaf
            set best_distance $leaf_distance
        }
    }
    if {$best eq ""} {
        error "no leaf of [$root getName] has room for [$flop getName]"
    }
    [$flop findITerm $pin] connect $best
    touch $best
    puts "eco: [$flop getName] on clock leaf [$best getName], [format %.1f [expr {$best_distance / double($dbu)}]] um from its driver"
}

# Free sites: runs of filler cells in each row. A new cell takes the run
# nearest its target, and the fillers under it give way.
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_of {}
foreach row $rows {
    dict set row_of [lindex [$row getOrigin] 1] $row
}
set fillers_in_row {}
foreach inst [$block getInsts] {
    if {[is_filler $inst]} {
        lassign [$inst getLocation] x y
        dict lappend fillers_in_row $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
    }
}

proc free_runs {y} {
    set runs {}
    if {![dict exists $::fillers_in_row $y]} {
        return $runs
    }
    set start ""
    foreach filler [lsort -integer -index 0 [dict get $::fillers_in_row $y]] {
        lassign $filler x0 x1
        if {$start ne "" && $x0 == $end} {
            set end $x1
            continue
        }
        if {$start ne ""} {
            lappend runs [list $start $end]
        }
        set start $x0
        set end $x1
    }
    if {$start ne ""} {
        lappend runs [list $start $end]
    }
    return $runs
}

set gave_way {}
set order [lsort -command {apply {{a b} {
    expr {[string match ${::prefix}_tie_* $a] - [string match ${::prefix}_tie_* $b]}
}}} [dict keys $new_instances]]
foreach name $order {
    set inst [dict get $new_instances $name]
    set width [[$inst getMaster] getWidth]
    lassign [dict get $targets $name] target_x target_y
    set best ""
    set best_cost inf
    set origin_y [lindex [[lindex $rows 0] getOrigin] 1]
    set center_row [expr {int(round(($target_y - $origin_y) / double($row_height)))}]
    for {set step 0} {$step < 60} {incr step} {
        foreach offset [lsort -unique [list $step [expr {-$step}]]] {
            set y [expr {$origin_y + ($center_row + $offset) * $row_height}]
            foreach run [free_runs $y] {
                lassign $run x0 x1
                if {$x1 - $x0 < $width} {
                    continue
                }
                set x [expr {int(round($target_x - $width / 2.0))}]
                set x [expr {max($x0, min($x, $x1 - $width))}]
                set x [expr {$x0 + (($x - $x0) / $site_width) * $site_width}]
                set cost [expr {abs($x + $width / 2 - $target_x) + abs($y + $row_height / 2 - $target_y)}]
                if {$cost < $best_cost} {
                    set best [list $x $y]
                    set best_cost $cost
                }
            }
        }
        if {$best ne "" && $best_cost < ($step + 1) * $row_height} {
            break
        }
    }
    if {$best eq ""} {
        error "no free sites for $name"
    }
    lassign $best x y
    set kept {}
    foreach filler [dict get $fillers_in_row $y] {
        lassign $filler x0 x1 other
        if {$x0 < $x + $width && $x < $x1} {
            lappend gave_way [$other getName]
            odb::dbInst_destroy $other
        } else {
            lappend kept $filler
        }
    }
    dict set fillers_in_row $y $kept
    set row [dict get $row_of $y]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
puts "eco: [llength $gave_way] fillers gave way"

# Supplies, and fill in what the removed fillers left
global_connect
filler_placement -prefix ECO1_FILLER_ $fill_masters
check_placement -verbose

# Wires of every touched net go, and the router builds them again.
set rerouted 0
foreach name [dict keys $touched] {
    set net [dict get $touched $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
global_route -end_incremental
detailed_route -output_drc $out/eco_route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# Lists for the sign-off configuration and the record
set file [open $out/eco_changes.txt w]
puts $file "# cells and nets that the ECO changed, written by flow/eco.tcl"
foreach name $removed {
    puts $file "removed [string map {\\ ""} $name]"
}
foreach flop $new_flops {
    puts $file "flop [string map {\\ ""} [$flop getName]]"
}
foreach name [lsort $gave_way] {
    puts $file "gave_way $name"
}
foreach name [dict keys $new_instances] {
    puts $file "added [string map {\\ ""} $name]"
}
foreach name [lsort [dict keys $touched]] {
    puts $file "net [string map {\\ ""} $name]"
}
close $file

set summary [open $out/eco_summary.txt w]
puts $summary "cells added by the plan [dict size $new_instances]"
puts $summary "cells removed as dead [llength $removed]"
puts $summary "fillers that gave way [llength $gave_way]"
puts $summary "nets touched [dict size $touched]"
puts $summary "router violations [detailed_route_num_drvs]"
close $summary

save_stage route
