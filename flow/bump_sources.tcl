# ==============================================================================
# bump_sources.tcl   Sign-off feed points under each supply bump
# ==============================================================================

source flow/settings.tcl

set database [expr {[info exists ::env(PDN_DB)] ? $::env(PDN_DB) : "$build_dir/pdn.odb"}]
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
# Bump array
# ------------------------------------------------------------------------------

# Rows of bumps centred on the core, the rails alternating along a row and
# swapped from one row to the next
set center_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set center_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set columns  [expr {int(([$core dx] / double($dbu)) / $bump_pitch_x)}]
set rows     [expr {int(([$core dy] / double($dbu)) / $bump_pitch_y)}]

# Each pad is centred between a strap of each rail, so that it covers as
# many straps of its own rail as the other rail's pads do. The bump pitch
# is a whole number of strap pitches.
set strap_centers {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq $bump_layer} {
                lappend strap_centers [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
            }
        }
    }
}
set strap_centers [lsort -real $strap_centers]
set first_x [expr {$center_x - $bump_pitch_x * ($columns - 1) / 2.0}]
set best {}
foreach left [lrange $strap_centers 0 end-1] right [lrange $strap_centers 1 end] {
    set middle [expr {($left + $right) / 2.0}]
    if {$best eq "" || abs($middle - $first_x) < abs($best - $first_x)} {
        set best $middle
    }
}
set center_x [expr {$center_x + $best - $first_x}]

set bumps {VDD {} VSS {}}
for {set row 0} {$row < $rows} {incr row} {
    set y [expr {$center_y + $bump_pitch_y * ($row - ($rows - 1) / 2.0)}]
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$center_x + $bump_pitch_x * ($column - ($columns - 1) / 2.0)}]
        set net [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
        dict lappend bumps $net [list $x $y]
    }
}

# ------------------------------------------------------------------------------
# Points on the straps under each pad
# ------------------------------------------------------------------------------

# A strap counts when it lies wholly under the pad. Points stand along its
# centre line at the given step.
set half_pad [expr {$bump_pad / 2.0}]
foreach net_name {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq $bump_layer} {
                lappend straps [list [expr {[$wire xMin] / double($dbu)}] [expr {[$wire xMax] / double($dbu)}]]
            }
        }
    }
    set points {}
    foreach bump [dict get $bumps $net_name] {
        lassign $bump x y
        foreach strap [lsort -real -index 0 $straps] {
            lassign $strap left right
            if {$left < $x - $half_pad || $right > $x + $half_pad} {
                continue
            }
            set along [expr {($left + $right) / 2.0}]
            for {set offset [expr {-$half_pad + $bump_point_step / 2.0}]} {$offset < $half_pad} \
                    {set offset [expr {$offset + $bump_point_step}]} {
                lappend points [format {["%s", %.3f, %.3f]} $bump_layer $along [expr {$y + $offset}]]
            }
        }
    }
    puts "sources.$net_name = \["
    foreach {first second third} $points {
        puts "    [join [lsearch -all -inline -not [list $first $second $third] {}] {, }],"
    }
    puts "\]"
}
