# ==============================================================================
# fanout_tree.tcl   Buffer trees of the test and reset nets
# ==============================================================================

# Stage limits: loads of a leaf buffer, and half-perimeter (um) of a leaf's
# loads. A branch buffer drives four nodes. The slew target at the slow corner
# holds the placement estimate well under the 320 ps limit of the kit, since
# routed wire is more resistive than the estimate.
set tree_leaf_cell     BUFx4_ASAP7_75t_L
set tree_branch_cell   BUFx8_ASAP7_75t_L
set tree_leaf_fanout   24
set tree_leaf_span     40.0
set tree_slew_target   160
set tree_reset_module  u_clock_reset

# ------------------------------------------------------------------------------
# Loads and centroids
# ------------------------------------------------------------------------------

# Leaf pins of a net, seen through the buffers that synthesis put in. A scan
# input stays on the root net, since the chain order is not this tree's.
proc tree_loads {net} {
    global tree_old_buffers dbu
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set output [$inst findITerm Y]
        if {[string match BUF* [[$inst getMaster] getName]] && $output ne "NULL" &&
            [[$output getNet] getBTermCount] == 0 && ![$inst isDoNotTouch]} {
            lappend tree_old_buffers $inst
            lappend loads {*}[tree_loads [$output getNet]]
            continue
        }
        if {[[$iterm getMTerm] getName] eq "SI"} {
            continue
        }
        set box [$inst getBBox]
        lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    return $loads
}

proc centroid {points} {
    set count [llength $points]
    return [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}] \
                 [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 2}]] / $count}]]
}

proc bounds {points} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                 [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Halves at the median along the longer side
proc bisect {points} {
    lassign [bounds $points] x0 y0 x1 y1
    set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
    set sorted [lsort -real -index $axis $points]
    set middle [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
}

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

proc tree_buffer {master points location} {
    global block dbu tree_prefix tree_count tree_nets
    set name ${tree_prefix}_tree_[incr tree_count]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${tree_prefix}_tree_buffer_$tree_count]
    set net  [odb::dbNet_create $block $name]
    [$inst findITerm Y] connect $net
    foreach point $points {
        [lindex $point 0] connect $net
    }
    lassign $location x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend tree_nets $name
    return [list [$inst findITerm A] $x $y]
}

proc leaf_group {points} {
    global tree_leaf_fanout tree_leaf_span
    lassign [bounds $points] x0 y0 x1 y1
    return [expr {[llength $points] <= $tree_leaf_fanout && $x1 - $x0 + $y1 - $y0 <= $tree_leaf_span}]
}

# A node takes its loads with one leaf buffer when they are few and close.
# Otherwise the largest of its groups is halved by location until it has
# four groups or every group fits a leaf, and a branch buffer at the centroid
# drives a node for each group.
proc tree_node {points} {
    global tree_leaf_cell tree_branch_cell
    set location [centroid $points]
    if {[leaf_group $points]} {
        return [tree_buffer $tree_leaf_cell $points $location]
    }
    set groups [list $points]
    while {[llength $groups] < 4} {
        set largest -1
        set size 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            set group [lindex $groups $index]
            if {![leaf_group $group] && [llength $group] > $size} {
                set largest $index
                set size [llength $group]
            }
        }
        if {$largest < 0} {
            break
        }
        set groups [lreplace $groups $largest $largest {*}[bisect [lindex $groups $largest]]]
    }
    set children [lmap group $groups {tree_node $group}]
    return [tree_buffer $tree_branch_cell $children $location]
}

# A root far from the tree's top node, such as a reset register, drives it
# through a buffer of its own beside the root, which sees one short wire.
proc build_fanout_tree {net prefix label} {
    global tree_old_buffers tree_prefix tree_nets tree_groups tree_branch_cell tree_leaf_span dbu
    set tree_prefix $prefix
    set tree_nets [list [$net getName]]
    set tree_old_buffers {}
    set loads [tree_loads $net]
    foreach load $loads {
        [lindex $load 0] disconnect
    }
    foreach inst $tree_old_buffers {
        set old_net [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $old_net
    }

    foreach bterm [$net getBTerms] {
        set x [[$bterm getBBox] xMin]
        set y [[$bterm getBBox] yMin]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
        }
    }
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    set root [tree_node $loads]
    if {abs([lindex $root 1] - $x) + abs([lindex $root 2] - $y) > $tree_leaf_span} {
        set root [tree_buffer $tree_branch_cell [list $root] [list $x $y]]
    }
    [lindex $root 0] connect $net
    puts [format "fanout tree %-44s %6d loads, %4d buffers, %3d synthesis buffers removed" \
        $label [llength $loads] [expr {[llength $tree_nets] - 1}] [llength $tree_old_buffers]]
    dict set tree_groups $label $tree_nets
}

# ------------------------------------------------------------------------------
# Roots
# ------------------------------------------------------------------------------

# The test controls from their port buffers, the reset inputs behind their
# input buffers, and the registers of the reset module. A root gets a tree
# when it drives more than one leaf buffer's loads.
set tree_count  0
set tree_groups {}
set roots {}
foreach port {scan_en test_mode fclk_rst_n lclk_rst_n cclk_rst_n por_n} {
    set net [[$block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set net [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    lappend roots $net $port $port
}
foreach inst [$block getInsts] {
    if {[string match $tree_reset_module.* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend roots [[$inst findITerm QN] getNet] reset [string map {\\ {}} [$inst getName]]
    }
}

foreach {net prefix label} $roots {
    set tree_old_buffers {}
    if {[llength [tree_loads $net]] > $tree_leaf_fanout} {
        build_fanout_tree $net $prefix $label
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

# Worst slew of each tree at the loaded corner, and its pins above target
proc report_fanout_trees {} {
    global tree_groups tree_slew_target
    dict for {root names} $tree_groups {
        set worst 0.0
        set worst_pin ""
        set over 0
        foreach name $names {
            foreach pin [get_pins -of_objects [get_nets [string map {\\ {}} $name]]] {
                set slew [get_property $pin slew_max]
                if {$slew > $tree_slew_target} {
                    incr over
                }
                if {$slew > $worst} {
                    set worst $slew
                    set worst_pin [get_full_name $pin]
                }
            }
        }
        puts [format "fanout tree %-44s worst slew %6.1f ps at %s, %d pins over %d ps" \
            $root $worst $worst_pin $over $tree_slew_target]
    }
}
