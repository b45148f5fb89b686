# ==============================================================================
# eco_fill.tcl   Put the lifted fillers back where they still fit
# ==============================================================================

source flow/settings.tcl

set eco_dir $::env(ECO_FLOW)
read_db $eco_dir/eco_repaired_shift.odb
set db    [ord::get_db]
set block [ord::get_db_block]

# Cells placed by the ECO (new cells and hold buffers), by row
set added {}
set handle [open $eco_dir/cells_added.txt r]
while {[gets $handle name] >= 0} {
    dict set added $name 1
}
close $handle
set placed_names {}
set placed_by_row {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
    }
    if {[dict exists $added [string map {\\ {}} [$inst getName]]] || [string match eco_hold_* [$inst getName]]} {
        dict set placed_names [$inst getName] 1
    }
    set box [$inst getBBox]
    dict lappend placed_by_row [$box yMin] [list [$box xMin] [$box xMax]]
}

set restored 0
set dropped  {}
set handle [open $eco_dir/fillers_lifted.txt r]
while {[gets $handle line] >= 0} {
    lassign $line name master_name x y orient
    set master [$db findMaster $master_name]
    set x_high [expr {$x + [$master getWidth]}]
    set overlap 0
    if {[dict exists $placed_by_row $y]} {
        foreach span [dict get $placed_by_row $y] {
            if {[lindex $span 0] < $x_high && [lindex $span 1] > $x} {
                set overlap 1
                break
            }
        }
    }
    if {$overlap} {
        lappend dropped $name
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
close $handle
puts "ECO fill: $restored fillers put back, [llength $dropped] dropped under new cells"

set handle [open $eco_dir/fillers_dropped.txt w]
puts $handle [join [lmap name $dropped {string map {\\ {}} $name}] \n]
close $handle

# ------------------------------------------------------------------------------
# Nets to route
# ------------------------------------------------------------------------------

# Every net whose pins changed loses its wire and is routed again whole.
set handle [open $eco_dir/nets_changed.txt r]
set names [lsort -unique [string map {\\ {}} [split [string trim [read $handle]] \n]]]
close $handle
set routed {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL" || [$net getITermCount] + [$net getBTermCount] < 2} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend routed [$net getName]
}
# Cells that the ECO placed, whose pins the router must reach
set handle [open $eco_dir/cells_placed.txt w]
foreach inst [$block getInsts] {
    if {[dict exists $placed_names [$inst getName]]} {
        puts $handle [string map {\\ {}} [$inst getName]]
    }
}
close $handle

set handle [open $eco_dir/nets_route.txt w]
puts $handle [join $routed \n]
close $handle
puts "ECO fill: [llength $routed] nets to route"

write_db $eco_dir/eco_filled.odb
