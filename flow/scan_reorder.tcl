# ==============================================================================
# scan_reorder.tcl   Scan chains in clock-tree order, with lockup latches
# ==============================================================================

source flow/settings.tcl
source flow/settings_layout.tcl
source flow/clock_tree.tcl
set_thread_count $threads

read_db $build_dir/cts_func.odb
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Only the fast corner is read, where shift hold binds. With two corners,
# OpenSTA gives a pin's late arrival from one and its early arrival from the
# other, which would call for a latch at nearly every link.
foreach lib [concat $fast_libs $sram_libs] {
    read_liberty $lib
}
set ::env(MODE) shift
set ::clock_tree_built 1
source flow/constraints.tcl
source $platform_dir/setRC.tcl
set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

# Groups of leaf clusters whose order is free, their band height (um), the
# latch cell, and the hold skew (ps) from which a link gets a lockup latch.
# Below that skew one hold buffer is cheaper than a latch.
set order_window   8
set order_band     10.8
set lockup_cell    DLLx1_ASAP7_75t_L
set lockup_skew    15.0

# ------------------------------------------------------------------------------
# Chains as stitched
# ------------------------------------------------------------------------------

set by_name {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set by_name [string map {\\ {}} [$inst getName]] $inst
    }
}

set chains {}
set handle [open $build_dir/scan_chains.txt]
foreach line [split [read $handle] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    lassign $line chain domain position name
    dict lappend chains $chain [dict get $by_name $name]
}
close $handle

# The scan_in buffer starts a chain, and the port buffer of scan_out ends it
set heads {}
set tails {}
dict for {chain flops} $chains {
    dict set heads $chain [[[$block findInst scan_in_buffer_$chain] findITerm Y] getNet]
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    dict set tails $chain [[net_driver $port_net] findITerm A]
}

# ------------------------------------------------------------------------------
# Old links
# ------------------------------------------------------------------------------

# Every scan input and scan_out buffer is taken off its net, and the buffers
# left without a load go. These are the hold buffers of the old order and the
# buffers that placement put on its long links, so scan_repair.tcl follows.
set protected {}
dict for {chain net} $heads {
    dict set protected [[net_driver $net] getName] 1
}

proc release {iterm} {
    global protected removed_buffers
    set net [$iterm getNet]
    $iterm disconnect
    while {$net ne "NULL" && [$net getBTermCount] == 0} {
        set loads 0
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            } else {
                incr loads
            }
        }
        if {$loads || $driver eq "" || [dict exists $protected [$driver getName]] ||
            ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            return
        }
        set upstream [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed_buffers
        set net $upstream
    }
}

set removed_buffers 0
dict for {chain flops} $chains {
    foreach inst $flops {
        release [$inst findITerm SI]
    }
    release [dict get $tails $chain]
}
puts "scan reorder: $removed_buffers buffers removed from the old links"

# ------------------------------------------------------------------------------
# Links and hold
# ------------------------------------------------------------------------------

proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Clock path of a leaf driver from the root, through the test side of the
# cclk mux
proc clock_path {inst} {
    set path {}
    while 1 {
        set path [linsert $path 0 $inst]
        switch -glob [[$inst getMaster] getName] {
            ICG*    { set input CLK }
            AO22*   { set input A1 }
            BUF*    -
            HB*     -
            INV*    { set input A }
            default { return $path }
        }
        set net [[$inst findITerm $input] getNet]
        if {$net eq "NULL" || [$net getBTermCount]} {
            return $path
        }
        set inst [net_driver $net]
    }
}

# Hold skew of a link at the fast corner: the capture flop's late clock less
# the launch flop's early clock, less the pessimism of their common path
proc hold_skew {launch capture} {
    global late early cluster_of paths
    set launch_path  [dict get $paths [dict get $cluster_of $launch]]
    set capture_path [dict get $paths [dict get $cluster_of $capture]]
    set common ""
    foreach one $launch_path two $capture_path {
        if {$one ne $two} {
            break
        }
        set common $one
    }
    set pessimism 0.0
    if {$common ne ""} {
        set output [get_pins -of_objects [get_cells [string map {\\ {}} [$common getName]]] -filter "direction == output"]
        set pessimism [expr {[get_property $output arrival_max_rise] - [get_property $output arrival_min_rise]}]
    }
    return [expr {[dict get $late $capture] - [dict get $early $launch] - $pessimism}]
}

# Links a chain, with a lockup latch where the hold skew exceeds
# lockup_skew. The latch is clocked by the launching flop's net, so it
# passes the bit half a cycle after the launch.
proc link_chain {chain flops {latches 0}} {
    global block dbu heads tails lockup_cell lockup_skew latch_count
    set previous [dict get $heads $chain]
    set last ""
    foreach inst $flops {
        if {$latches && $last ne "" && [hold_skew $last $inst] > $lockup_skew && ![on_tree_net $last]} {
            set name scan_lockup_[incr latch_count]
            set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_cell] $name]
            set output [odb::dbNet_create $block scan_lockup_output_$latch_count]
            [$latch findITerm D] connect $previous
            [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
            [$latch findITerm Q] connect $output
            lassign [centre $last] x0 y0
            lassign [centre $inst] x1 y1
            $latch setLocation [expr {round(($x0 + $x1) / 2 * $dbu)}] [expr {round(($y0 + $y1) / 2 * $dbu)}]
            $latch setPlacementStatus PLACED
            set previous $output
        }
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        set last $inst
    }
    [dict get $tails $chain] connect $previous
}

proc unlink_chain {chain flops} {
    global tails
    foreach inst $flops {
        [$inst findITerm SI] disconnect
    }
    [dict get $tails $chain] disconnect
}

# Worst hold slack and misses at the scan inputs and the latches' inputs
proc report_shift_hold {title} {
    global chains
    global hold_margin
    set worst 1e9
    set misses 0
    set near 0
    set pins {}
    dict for {chain flops} $chains {
        foreach inst $flops {
            lappend pins [string map {\\ {}} [$inst getName]]/SI
        }
    }
    foreach cell [get_cells -quiet scan_lockup_*] {
        lappend pins [get_full_name $cell]/D
    }
    foreach name $pins {
        set slack [get_property [get_pins $name] slack_min]
        if {$slack < 0} {
            incr misses
        }
        if {$slack < $hold_margin} {
            incr near
        }
        set worst [expr {min($worst, $slack)}]
    }
    puts [format "scan reorder: %-16s worst shift hold at FF %7.1f ps, %5d of %d scan inputs below zero, %5d below %d ps" \
        $title $worst $misses [llength $pins] $near $hold_margin]
}

set latch_count 0
dict for {chain flops} $chains {
    link_chain $chain $flops
}
estimate_parasitics -placement
report_shift_hold "location order"
dict for {chain flops} $chains {
    unlink_chain $chain $flops
}

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------

# Flops on one leaf clock driver form a cluster. Clusters are taken along
# a serpentine over bands of the core, and within each window of clusters
# the latest clock comes first, so that a link inside a window never has
# its capture clock later than its launch clock.
set late {}
set early {}
set cluster_of {}
set paths {}
set clusters {}
dict for {domain range} $scan_domains {
    dict set clusters $domain {}
    for {set chain [lindex $range 0]} {$chain <= [lindex $range 1]} {incr chain} {
        foreach inst [dict get $chains $chain] {
            set clock_pin [get_pins [string map {\\ {}} [$inst getName]]/CLK]
            dict set late  $inst [get_property $clock_pin arrival_max_rise]
            dict set early $inst [get_property $clock_pin arrival_min_rise]
            set driver [net_driver [[$inst findITerm CLK] getNet]]
            set name [$driver getName]
            if {![dict exists $paths $name]} {
                dict set paths $name [clock_path $driver]
            }
            dict set cluster_of $inst $name
            set members [dict get $clusters $domain]
            dict lappend members $name $inst
            dict set clusters $domain $members
        }
    }
}

# A flop clocked from a net that also drives the tree, such as the cclk
# divider at the lclk root, gets no latch after it, since the latch would
# be a sink at the root. Its link is left to hold repair, which keeps the
# load on the divider's output, a clock source, as small as before.
proc on_tree_net {inst} {
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|ICG|AO22)} [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set band [expr {$order_band * $dbu}]
set chain_file [open $build_dir/scan_chains_cts.txt w]
puts $chain_file "# chain domain position instance"
puts $chain_file "# Ordered by clock cluster after the clock tree. A lockup latch between"
puts $chain_file "# two flops passes the bit without inversion and takes no shift."

foreach domain [dict keys $scan_domains] {
    set ordered {}
    foreach {driver flops} [dict get $clusters $domain] {
        set points [lmap inst $flops {centre $inst}]
        set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
        set row [expr {int($y * $dbu / $band)}]
        set mean [expr {[tcl::mathop::+ {*}[lmap inst $flops {dict get $late $inst}]] / [llength $flops]}]
        lappend ordered [list $row [expr {$row % 2 ? -$x : $x}] $mean $flops]
    }
    set ordered [lsort -real -index 1 $ordered]
    set ordered [lsort -integer -index 0 $ordered]

    # Windows, latest clock first, and each cluster's flops by nearest
    # neighbour from the last flop placed in the order
    set sequence {}
    set here {0 0}
    for {set start 0} {$start < [llength $ordered]} {incr start $order_window} {
        set window [lrange $ordered $start [expr {$start + $order_window - 1}]]
        foreach cluster [lsort -real -decreasing -index 2 $window] {
            set left [lindex $cluster 3]
            while {[llength $left]} {
                set best 0
                set best_distance 1e9
                for {set index 0} {$index < [llength $left]} {incr index} {
                    lassign [centre [lindex $left $index]] x y
                    set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
                    if {$distance < $best_distance} {
                        set best $index
                        set best_distance $distance
                    }
                }
                set inst [lindex $left $best]
                lappend sequence $inst
                set here [centre $inst]
                set left [lreplace $left $best $best]
            }
        }
    }

    # Each chain keeps its length as stitched
    lassign [dict get $scan_domains $domain] first last
    set start 0
    for {set chain $first} {$chain <= $last} {incr chain} {
        set length [llength [dict get $chains $chain]]
        set flops [lrange $sequence $start [expr {$start + $length - 1}]]
        incr start $length
        dict set chains $chain $flops
        link_chain $chain $flops 1
        set position 0
        foreach inst $flops {
            puts $chain_file "$chain $domain $position [string map {\\ {}} [$inst getName]]"
            incr position
        }
    }
    if {$start != [llength $sequence]} {
        error "$domain: [llength $sequence] flops ordered, $start on chains"
    }
}
close $chain_file
puts "scan reorder: $latch_count lockup latches"

estimate_parasitics -placement
report_shift_hold "cluster order"

write_db $build_dir/cts_func.odb
