# Scan flop swap: every flop becomes its scan twin, enabled by scan_en
source flow/common.tcl
load_stage floorplan

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block $::env(SCAN_ENABLE_PORT)]
    [$block findBTerm $::env(SCAN_ENABLE_PORT)] connect $scan_enable
}

# Scan data is tied low until the chains are stitched by location after the
# first placement. One tie net serves all; the placement stage gives each
# load a tie cell of its own.
lassign [split $::env(TIE_LOW_CELL) /] tie_master tie_pin
set tie [odb::dbInst_create $block [$db findMaster $tie_master] scan_tie_low]
set tie_low [odb::dbNet_create $block scan_tie_low]
[$tie findITerm $tie_pin] connect $tie_low

# The twin is a new instance under the flop's own name, so registers keep
# the names that the checks against the RTL pair them by.
set twins [string map {: " "} $::env(SCAN_FLOP_MAP)]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $twins $master]} {
        continue
    }
    set name [$inst getName]
    set place [list [$inst getOrient] {*}[$inst getLocation] [$inst getPlacementStatus]]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
    lassign $place orient x y status
    if {$status ne "NONE"} {
        $twin setOrient $orient
        $twin setLocation $x $y
        $twin setPlacementStatus $status
    }
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm $::env(SCAN_ENABLE_PIN)] connect $scan_enable
    [$twin findITerm $::env(SCAN_DATA_PIN)] connect $tie_low
    incr swapped
}

# Any flop left without a twin is a cell that the map lacks
foreach register [all_registers -cells -edge_triggered] {
    set master [$db findMaster [get_property $register ref_name]]
    if {![$master isBlock] && [$master findMTerm $::env(SCAN_ENABLE_PIN)] eq "NULL"} {
        error "flop [get_full_name $register] ([$master getName]) has no scan twin"
    }
}
puts "scan: $swapped flops swapped for their scan twins"

save_stage scan
