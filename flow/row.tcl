# DEF of sts_che_row: four abutted copies of the hardened sts_che
set out $::env(ROW_OUT)
set copies {0 1 2 3}
set signals {polarity pulse segment_sync packet_sync}

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS) $::env(ROW_MACRO_LEF)] {
    read_lef $lef
}
set db [ord::get_db]
set master [$db findMaster sts_che]
set width [$master getWidth]
set height [$master getHeight]

set chip [odb::dbChip_create $db]
set block [odb::dbBlock_create $chip sts_che_row]
$block setDieArea [odb::new_Rect 0 0 [expr {4 * $width}] $height]
set units [$block getDbUnitsPerMicron]

# Copy c sits at x = c times the copy's width, unturned
foreach copy $copies {
    set inst [odb::dbInst_create $block $master u_copy_$copy]
    $inst setOrient R0
    $inst setOrigin [expr {$copy * $width}] 0
    $inst setPlacementStatus FIRM
}

# Shapes of a copy's pin, each as {layer x0 y0 x1 y1} in row coordinates
proc pin_shapes {copy mterm} {
    set shapes {}
    set offset [expr {$copy * $::width}]
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} {
                continue
            }
            lappend shapes [list $layer [expr {[$box xMin] + $offset}] [$box yMin] \
                [expr {[$box xMax] + $offset}] [$box yMax]]
        }
    }
    return $shapes
}

# A row port lies on its copy's pin. Extraction stops on a port shape that
# lies wholly inside a cell's pin (ODB-0420), so the port shape reaches one
# manufacturing grid step further into the row than the pin. The GDS map
# draws port shapes as metal, so that step is 5 nm of drawn metal on the
# pin's own track and net.
proc add_port {net name copy mterm io_type} {
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType $io_type
    $bterm setSigType [$net getSigType]
    set step [[$::db getTech] getManufacturingGrid]
    set die [$::block getDieArea]
    foreach shape [pin_shapes $copy $mterm] {
        lassign $shape layer x0 y0 x1 y1
        if {$y0 == [$die yMin]} {
            incr y1 $step
        } elseif {$y1 == [$die yMax]} {
            incr y0 -$step
        } elseif {$x0 == [$die xMin]} {
            incr x1 $step
        } elseif {$x1 == [$die xMax]} {
            incr x0 -$step
        } else {
            error "port $name: pin of copy $copy does not reach the row's edge"
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
        $bpin setPlacementStatus FIRM
    }
}

# Row ports and seams. Every port X of copy c becomes X_c, except the west_
# side of copy 0 and the east_ side of copy 3, which keep their names. Each
# east_ pin of copy c meets the west_ pin of copy c + 1 by abutment, on a
# net named as in the row RTL.
foreach copy $copies {
    set inst [$block findInst u_copy_$copy]
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[regexp {^east_(.*)$} $name -> signal] && $copy < 3} {
            set net_name "seam_$signal\[$copy\]"
        } elseif {[regexp {^west_(.*)$} $name -> signal] && $copy > 0} {
            set net_name "seam_$signal\[[expr {$copy - 1}]\]"
        } elseif {[regexp {^(west|east)_} $name]} {
            set net_name $name
        } else {
            regexp {^([^\[]*)(.*)$} $name -> base bit
            set net_name ${base}_$copy$bit
        }
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $net_name]
            $net setSigType SIGNAL
            if {![string match seam_* $net_name]} {
                add_port $net $net_name $copy $mterm [$mterm getIoType]
            }
        }
        [$inst findITerm $name] connect $net
    }
}

# Supplies: every copy's TopMetal1 pins are the row's supply pins
foreach {name type} {VDD POWER VSS GROUND} {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $type
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType INOUT
    $bterm setSigType $type
    $bterm setSpecial
    set mterm [$master findMTerm $name]
    foreach copy $copies {
        set iterm [[$block findInst u_copy_$copy] findITerm $name]
        $iterm connect $net
        $iterm setSpecial
        set bpin [odb::dbBPin_create $bterm]
        foreach shape [pin_shapes $copy $mterm] {
            if {[[lindex $shape 0] getName] eq "TopMetal1"} {
                odb::dbBox_create $bpin {*}$shape
            }
        }
        $bpin setPlacementStatus FIRM
    }
}

# Joints as routed wires
# Every signal net of the row gets one straight wire on its pins' layer,
# drawn inside the pins it joins: across the seam from the east_ pin of one
# copy to the west_ pin of the next, and along the copy pin under a row
# port. The wire adds no metal beyond the pins, and it gives extraction,
# timing and the decks a routed net to read.
set wires 0
set encoder [odb::dbWireEncoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set boxes {}
    foreach iterm [$net getITerms] {
        set copy [string range [[$iterm getInst] getName] 7 end]
        lappend boxes {*}[pin_shapes $copy [$iterm getMTerm]]
    }
    set layers [lsort -unique [lmap box $boxes {[lindex $box 0] getName}]]
    if {[llength $layers] != 1} {
        error "net [$net getName]: pins on layers {$layers}, expected one"
    }
    set layer [lindex $boxes 0 0]
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 2}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 4}]]
    set wire_width [$layer getWidth]
    set horizontal [expr {$x1 - $x0 > $y1 - $y0}]
    set across [expr {$horizontal ? $y1 - $y0 : $x1 - $x0}]
    if {$across != $wire_width} {
        error "net [$net getName]: pins $across wide on [$layer getName], whose wires are $wire_width"
    }
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $layer ROUTED
    if {$horizontal} {
        set y [expr {($y0 + $y1) / 2}]
        $encoder addPoint [expr {$x0 + $wire_width / 2}] $y
        $encoder addPoint [expr {$x1 - $wire_width / 2}] $y
    } else {
        set x [expr {($x0 + $x1) / 2}]
        $encoder addPoint $x [expr {$y0 + $wire_width / 2}]
        $encoder addPoint $x [expr {$y1 - $wire_width / 2}]
    }
    $encoder end
    incr wires
}

# The row's ports are those of the row netlist, bit for bit
set file [open $::env(ROW_NETLIST)]
set netlist [read $file]
close $file
set expected {}
foreach {line direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\w+);} $netlist] {
    if {$range eq ""} {
        lappend expected $name
    } else {
        regexp {\[(\d+):(\d+)\]} $range -> high low
        for {set bit $low} {$bit <= $high} {incr bit} {
            lappend expected "$name\[$bit\]"
        }
    }
}
set ports [lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    $bterm getName
}]
set missing [lmap name $expected {if {$name in $ports} continue; set name}]
set extra [lmap name $ports {if {$name in $expected} continue; set name}]
if {[llength $missing] || [llength $extra]} {
    error "row ports differ from $::env(ROW_NETLIST): missing [lrange $missing 0 9], extra [lrange $extra 0 9]"
}

set report [open $out/seams.txt w]
puts $report "row [format %.2f [expr {4.0 * $width / $units}]] x [format %.2f [expr {1.0 * $height / $units}]] um, [llength $ports] signal ports"
puts $report "$wires signal nets joined by a routed wire"
set faults 0

# Seam pins: east_ of copy c and west_ of copy c + 1 touch at the seam and
# overlap along it
foreach seam {0 1 2} {
    set x [expr {($seam + 1) * $width}]
    foreach signal $signals {
        set east [pin_shapes $seam [$master findMTerm east_$signal]]
        set west [pin_shapes [expr {$seam + 1}] [$master findMTerm west_$signal]]
        set overlap 0
        foreach shape $east {
            lassign $shape layer x0 y0 x1 y1
            foreach other $west {
                lassign $other other_layer u0 v0 u1 v1
                if {$layer eq $other_layer && $x1 == $x && $u0 == $x} {
                    set overlap [expr {max($overlap, min($y1, $v1) - max($y0, $v0))}]
                }
            }
        }
        set verdict [expr {$overlap > 0 ? "joined" : "OPEN"}]
        if {$overlap <= 0} {
            incr faults
        }
        puts $report [format "seam %d %-13s %s, overlap %.3f um" $seam $signal $verdict [expr {1.0 * $overlap / $units}]]
    }
}

# Supply pins at the edges: every Metal1 rail and Metal5 strap that reaches
# the east edge meets one at the same height on the west edge of the next
# copy, on the same net
foreach layer_name {Metal1 Metal5} {
    set edges {east {} west {}}
    foreach name {VDD VSS} {
        foreach shape [pin_shapes 0 [$master findMTerm $name]] {
            lassign $shape layer x0 y0 x1 y1
            if {[$layer getName] ne $layer_name} {
                continue
            }
            if {$x1 == $width} {
                dict lappend edges east [list $name $y0 $y1]
            }
            if {$x0 == 0} {
                dict lappend edges west [list $name $y0 $y1]
            }
        }
    }
    set east [lsort [dict get $edges east]]
    set west [lsort [dict get $edges west]]
    if {![llength $east] || $east ne $west} {
        incr faults
        puts $report "$layer_name: [llength $east] shapes on the east edge and [llength $west] on the west edge do not line up"
    } else {
        puts $report "$layer_name: [llength $east] supply shapes line up at every seam"
    }
}
close $report

write_def $out/final.def
if {$faults} {
    error "$faults seam faults, listed in $out/seams.txt"
}
