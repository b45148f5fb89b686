# ==============================================================================
# eco_place.tcl   Place the ECO's new cells with every other cell held
# ==============================================================================

source flow/settings.tcl
set_thread_count $threads

set eco_dir $::env(ECO_FLOW)
read_db $eco_dir/eco_netlist.odb
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# First positions
# ------------------------------------------------------------------------------

# Each new cell starts at the mean of the placed pins on its nets, taken again
# over the new cells' positions until the copy settles. Nets with more than
# 16 pins count only their driver, so a reset or scan-enable net does not pull
# the copy away from its registers.
set new_insts {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        lappend new_insts $inst
    }
}
puts "ECO place: [llength $new_insts] new cells"

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

set fixed_points {}
set links {}
foreach inst $new_insts {
    set points {}
    set neighbours {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set others [$net getITerms]
        foreach other $others {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} {
                continue
            }
            if {[llength $others] > 16 && ![$other isOutputSignal]} {
                continue
            }
            if {$other_inst in $new_insts} {
                lappend neighbours $other_inst
            } else {
                lappend points [pin_xy $other]
            }
        }
    }
    dict set fixed_points $inst $points
    dict set links $inst $neighbours
}

set sum_x 0
set sum_y 0
set count 0
dict for {inst points} $fixed_points {
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
        incr count
    }
}
set position {}
foreach inst $new_insts {
    dict set position $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
for {set round 0} {$round < 40} {incr round} {
    set next {}
    foreach inst $new_insts {
        set points [dict get $fixed_points $inst]
        foreach neighbour [dict get $links $inst] {
            lappend points [dict get $position $neighbour]
        }
        if {[llength $points] == 0} {
            dict set next $inst [dict get $position $inst]
            continue
        }
        set x 0
        set y 0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        dict set next $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
    set position $next
}

# ------------------------------------------------------------------------------
# Room among the fillers
# ------------------------------------------------------------------------------

# Fillers are lifted in a window around the new cells and put back later
# wherever they still fit, so the rest of the fill keeps its names and places.
set margin [expr {int(8.0 * [$block getDbUnitsPerMicron])}]
set x_low 1e12
set y_low 1e12
set x_high -1e12
set y_high -1e12
dict for {inst xy} $position {
    lassign $xy x y
    set x_low  [expr {min($x_low, $x)}]
    set y_low  [expr {min($y_low, $y)}]
    set x_high [expr {max($x_high, $x)}]
    set y_high [expr {max($y_high, $y)}]
}
set core [$block getCoreArea]
set window [list [expr {max([$core xMin], int($x_low) - $margin)}] [expr {max([$core yMin], int($y_low) - $margin)}] \
                 [expr {min([$core xMax], int($x_high) + $margin)}] [expr {min([$core yMax], int($y_high) + $margin)}]]
puts "ECO place: filler window [lmap value $window {format %.2f [expr {$value / double([$block getDbUnitsPerMicron])}]}] um"

set lifted [open $eco_dir/fillers_lifted.txt w]
set lifted_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMax] <= [lindex $window 0] || [$box xMin] >= [lindex $window 2]
            || [$box yMax] <= [lindex $window 1] || [$box yMin] >= [lindex $window 3]} {
        continue
    }
    lassign [$inst getLocation] x y
    puts $lifted "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]"
    odb::dbInst_destroy $inst
    incr lifted_count
}
close $lifted
puts "ECO place: $lifted_count fillers lifted"

# ------------------------------------------------------------------------------
# Legal places
# ------------------------------------------------------------------------------

# Every start cell is locked, so only the new cells move.
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
foreach inst $new_insts {
    lassign [dict get $position $inst] x y
    set master [$inst getMaster]
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}
detailed_placement
check_placement -verbose
foreach inst $held {
    $inst setPlacementStatus PLACED
}

set moved 0
foreach inst $new_insts {
    lassign [dict get $position $inst] x y
    lassign [$inst getLocation] placed_x placed_y
    set moved [expr {max($moved, abs($placed_x - $x) + abs($placed_y - $y))}]
}
puts [format "ECO place: largest move from the first position %.2f um" [expr {$moved / double([$block getDbUnitsPerMicron])}]]

# ------------------------------------------------------------------------------
# Clock and scan enable of the new flops
# ------------------------------------------------------------------------------

# Each new flop takes the ungated cclk leaf net and the scan_en leaf net of
# the nearest err_status flop, whose branch the tree already balances.
set anchors {}
foreach inst [$block getInsts] {
    if {[string match u_regs.err_status* [$inst getName]]} {
        lappend anchors $inst
    }
}
set changed [open $eco_dir/nets_changed.txt a]
foreach inst $new_insts {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set nearest ""
    set best 1e30
    foreach anchor $anchors {
        lassign [$anchor getLocation] anchor_x anchor_y
        set distance [expr {abs($anchor_x - $x) + abs($anchor_y - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $anchor
        }
    }
    foreach pin {CLK SE} {
        set net [[$nearest findITerm $pin] getNet]
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne $net} {
            puts $changed [[$iterm getNet] getName]
            $iterm disconnect
            $iterm connect $net
        }
        puts $changed [$net getName]
    }
    puts "ECO place: [$inst getName] on the clock and scan enable of [$nearest getName]"
}
close $changed

write_db $eco_dir/eco_placed.odb
