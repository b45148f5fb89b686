# ==============================================================================
# pin_order.tcl   Pin order table of the routed block
# ==============================================================================

source flow/settings.tcl

read_db $build_dir/final.odb
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]

proc interface_group {name} {
    switch -regexp -- $name {
        {^(fclk|lclk|s_cclk)$}                  { return clock }
        {_rst_n$|^por_n$}                       { return reset }
        {^(test_mode|scan_en|scan_in|scan_out)} { return scan }
        {^w_}                                   { return west }
        {^e_}                                   { return east }
        {^s_}                                   { return south }
    }
    return unknown
}

# ------------------------------------------------------------------------------
# Pins by edge
# ------------------------------------------------------------------------------

set rows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set boxes [concat {*}[lmap pin [$bterm getBPins] {$pin getBoxes}]]
    if {[llength $boxes] != 1} {
        error "pin $name has [llength $boxes] shapes"
    }
    set box [lindex $boxes 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[$box xMin] == [$die xMin]} {
        set edge west
        set along $y
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set along $y
    } elseif {[$box yMin] == [$die yMin]} {
        set edge south
        set along $x
    } elseif {[$box yMax] == [$die yMax]} {
        set edge north
        set along $x
    } else {
        error "pin $name is on no edge of the die"
    }
    set group [interface_group $name]
    if {$group eq "unknown"} {
        error "pin $name belongs to no interface group"
    }
    set direction [string tolower [$bterm getIoType]]
    lappend rows [list $edge $along $name $direction [[$box getTechLayer] getName] $group]
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

# West and east run from north to south, south and north from west to east,
# the way the floorplan lists them. Positions are from the die's south-west
# corner.
set table $build_dir/views/${design}_pins.txt
file mkdir [file dirname $table]
set handle [open $table w]
puts $handle [format "# %s pin order, die %.3f x %.3f um, positions in um from the south-west corner" $design \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts $handle [format "%-6s %5s %-22s %-7s %-6s %10s  %s" edge order pin direction layer position group]
set summary {}
foreach edge {west east south north} {
    set pins [lsearch -all -inline -index 0 $rows $edge]
    set pins [lsort -real -index 1 -[expr {$edge in {west east} ? "decreasing" : "increasing"}] $pins]
    set order 0
    foreach row $pins {
        lassign $row edge along name direction layer group
        incr order
        puts $handle [format "%-6s %5d %-22s %-7s %-6s %10.3f  %s" $edge $order $name $direction $layer $along $group]
        dict incr summary "$edge $group"
    }
}
close $handle

puts [format "%-6s %-6s %6s" edge group pins]
dict for {key count} $summary {
    puts [format "%-6s %-6s %6d" {*}$key $count]
}
puts "wrote $table: [llength $rows] pins"
