# ==============================================================================
# cts.tcl   Clock trees, early clock branches and timing repair
# ==============================================================================

source flow/settings.tcl
source flow/settings_layout.tcl
source flow/clock_tree.tcl
set_thread_count $threads

read_db $build_dir/placed.odb
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Setup is repaired at the slow corner and hold at both. The register files
# have a typical view only, read at both corners under the SDC's derate.
define_corners slow fast
foreach lib [concat $slow_libs $sram_libs] {
    read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $sram_libs] {
    read_liberty -corner fast $lib
}
source flow/constraints.tcl
source $platform_dir/setRC.tcl
set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

# A buffer made by hand, since insert_buffer refuses to work on a netlist
# edited after the parasitics were estimated (EST-0104). make_net appends a
# number to the name that it is given.
proc add_buffer {name master net loads location} {
    make_instance $name $master
    set output [make_net $name]
    foreach load $loads {
        set old [get_nets -quiet -of_objects $load]
        if {[llength $old]} {
            disconnect_pin $old $load
        }
        connect_pin $output $load
    }
    connect_pin $net [get_pins $name/A]
    connect_pin $output [get_pins $name/Y]
    place_inst -name $name -location $location -status PLACED
}

proc arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

proc location {inst} {
    global dbu
    lassign [$inst getLocation] x y
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc unescaped {name} {
    return [string map {\\ {}} $name]
}

# ------------------------------------------------------------------------------
# cclk registers
# ------------------------------------------------------------------------------

# cclk clocks about a hundred registers, which placement puts beside their
# AXI pins along the south edge. A few stand far west of the rest (run 016:
# six u_regs.aw_word registers at x = 27 um, whose clock came through seven
# repeaters and arrived 75 ps after the tree's mean). A register farther than
# cclk_register_reach from the median of the registers moves towards it, to
# that distance. These registers have a 2 ns cycle, of which the south
# budgets leave over 700 ps unused (run 014).
set cclk_registers {}
foreach pin [all_registers -clock [get_clocks cclk] -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![string match ICG* [get_property $cell ref_name]]} {
        lappend cclk_registers [sta::sta_to_db_inst $cell]
    }
}
proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
set points   [lmap inst $cclk_registers {location $inst}]
set median_x [median [lmap point $points {lindex $point 0}]]
set median_y [median [lmap point $points {lindex $point 1}]]
set pulled 0
foreach inst $cclk_registers point $points {
    lassign $point x y
    set distance [expr {abs($x - $median_x) + abs($y - $median_y)}]
    if {$distance <= $cclk_register_reach} {
        continue
    }
    set scale [expr {$cclk_register_reach / $distance}]
    set new_x [expr {$median_x + ($x - $median_x) * $scale}]
    set new_y [expr {$median_y + ($y - $median_y) * $scale}]
    $inst setLocation [expr {round($new_x * $dbu)}] [expr {round($new_y * $dbu)}]
    $inst setPlacementStatus PLACED
    puts [format "cclk register %-40s moved %5.1f um towards the median (%.1f, %.1f)" \
        [unescaped [$inst getName]] [expr {$distance - $cclk_register_reach}] $median_x $median_y]
    incr pulled
}
puts "cclk registers: $pulled of [llength $cclk_registers] moved"
if {$pulled} {
    detailed_placement
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Early branches
# ------------------------------------------------------------------------------

# The tree builder would put the register-file clock pins on a macro tree of
# their own, far from the registers' latency. These pins are taken off before
# the tree. Afterwards each group of them gets a driver, fed from the tree
# net whose arrival brings the group onto its target, and each pin a buffer
# of its own, one group per clock, macro row and quarter of the core.
lassign [clock_generators] mux_name divider_name
set mux_name     [unescaped $mux_name]
set divider_name [unescaped $divider_name]
set core         [$block getCoreArea]
set middle_y     [expr {([$core yMin] + [$core yMax]) / 2}]

set groups {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lassign [$inst getLocation] x y
    set row     [expr {$y > $middle_y ? "north" : "south"}]
    set section [expr {int(4.0 * ($x - [$core xMin]) / [$core dx])}]
    foreach pin {rclk wclk} {
        set name  [unescaped [$inst getName]]/$pin
        set clock [get_full_name [get_nets -of_objects [get_pins $name]]]
        dict lappend groups [list $clock $row $section sram] $name
    }
}
# The forwarded clock's port buffer would be a macro sink to the tree
# builder, which pads it with delay buffers that it balances at one corner
# only. It is hung on the cclk tree instead, level with the registers. It
# stands at the port from here on, so that its branch driver is placed
# beside it and the long wire is the driver's input, a net of the clock
# layers (run 016: 85.8 ps of slew at the port buffer, 51 um from its driver).
place_clock_port_buffer s_cclk
set forward [unescaped [[net_driver [[$block findBTerm s_cclk] getNet]] getName]]
dict set groups {cclk - - forward} [list $forward/A]

# The tree builder would clock the divider with the registers, which leaves
# cclk a clock-to-output and a second tree late. The divider and the mux's
# lclk input are taken off too and later driven from the root.
set generator_inputs [list $divider_name/CLK $mux_name/A1]

dict for {group pins} $groups {
    foreach name $pins {
        disconnect_pin [get_nets -of_objects [get_pins $name]] [get_pins $name]
    }
}
foreach name $generator_inputs {
    disconnect_pin [get_nets -of_objects [get_pins $name]] [get_pins $name]
}

# ------------------------------------------------------------------------------
# Clock gate clones
# ------------------------------------------------------------------------------

# Registers of one gate, halved along their longer extent until each part
# fits the cluster size and span
proc gate_clusters {points} {
    global gate_cluster_size gate_cluster_span
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] <= $gate_cluster_size && max($width, $height) <= $gate_cluster_span} {
        return [list $points]
    }
    set points [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
    set half   [expr {[llength $points] / 2}]
    return [concat [gate_clusters [lrange $points 0 [expr {$half - 1}]]] [gate_clusters [lrange $points $half end]]]
}

proc gate_master {count} {
    global gate_sizes
    foreach {limit master} $gate_sizes {
        if {$count <= $limit} {
            return $master
        }
    }
    return $master
}

# A gate that spans much of the die puts a long trunk behind it, so it is
# cloned once for each cluster of its registers and every clone stands at its
# cluster. Clones take the original's CLK, ENA and SE nets, so the logic of
# the gated clock and its scan behaviour stay the same.
set gate_clones 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} {
        continue
    }
    set points {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend points [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
    }
    if {![llength $points]} {
        continue
    }
    set clusters [gate_clusters $points]
    set part 0
    foreach cluster $clusters {
        set master [gate_master [llength $cluster]]
        if {$part == 0} {
            set gate $inst
            set net  $output
            if {[[$inst getMaster] getName] ne $master} {
                $inst swapMaster [[ord::get_db] findMaster $master]
            }
        } else {
            # A bracket inside a name does not survive the SPEF round trip
            # in OpenROAD (run 014), so clone names keep no bracket and no
            # escape.
            set gate [odb::dbInst_create $block [[ord::get_db] findMaster $master] \
                [string map {\\ {} [ _ ] _} [$inst getName]]_clone_$part]
            set net  [odb::dbNet_create $block [string map {\\ {} [ _ ] _} [$output getName]]_clone_$part]
            foreach pin {CLK ENA SE} {
                [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            [$gate findITerm GCLK] connect $net
            foreach point $cluster {
                set iterm [lindex $point 0]
                $iterm disconnect
                $iterm connect $net
            }
            incr gate_clones
        }
        set x [expr {[tcl::mathop::+ {*}[lmap point $cluster {lindex $point 1}]] / [llength $cluster]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $cluster {lindex $point 2}]] / [llength $cluster]}]
        set box [$gate getBBox]
        $gate setLocation [expr {round($x * $dbu) - [$box getDX] / 2}] [expr {round($y * $dbu) - [$box getDY] / 2}]
        $gate setPlacementStatus PLACED
        incr part
    }
    puts [format "gate %-58s %5d registers, %3d clusters" [$inst getName] [llength $points] [llength $clusters]]
}
puts "gate clones: $gate_clones"
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# Dummy loads are left out: the tree builder picks them from the fast
# corner's library too, whose cells have no layout (CTS-0118).
repair_clock_inverters
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -sink_clustering_buffer $clock_sink_buffer -balance_levels -repair_clock_nets -dont_use_dummy_load
report_cts

# ------------------------------------------------------------------------------
# Clock slew
# ------------------------------------------------------------------------------

# The tree builder sizes for Liberty's limit, not for the slew target at the
# slow corner. The driver of each pin over the target climbs its ladder, and
# a port gets a buffer beside it. The generator's own path counts as tree.
proc repair_clock_slew_rounds {} {
    global block dbu clock_slew_target clock_slew_rounds clock_root_buffer generator_pins \
        clock_repeater clock_wire_slew_share
    for {set round 1} {$round <= $clock_slew_rounds} {incr round} {
        set drivers {}
        set far_loads {}
        foreach pin [concat [get_pins -hierarchical *] $generator_pins] {
            if {(![llength [get_property $pin clocks]] && $pin ni $generator_pins) ||
                [get_property $pin slew_max] <= $clock_slew_target} {
                continue
            }
            set net [get_nets -of_objects $pin]
            if {[get_property $pin direction] eq "output"} {
                dict set drivers [get_full_name $pin] net [get_full_name $net]
                continue
            }
            set driver [get_pins -of_objects $net -filter "direction == output"]
            if {![llength $driver]} {
                set driver [get_ports -of_objects $net]
            }
            # A pin whose driver switches fast sits at the end of a long
            # wire, which a larger driver does not help.
            set driver_pin [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {[llength $driver_pin] && [get_property $driver_pin slew_max] <= $clock_wire_slew_share * $clock_slew_target} {
                dict lappend far_loads [get_full_name $net] [get_full_name $pin]
                continue
            }
            dict set drivers [get_full_name $driver] net [get_full_name $net]
        }
        puts "clock slew round $round: [dict size $drivers] drivers and [dict size $far_loads] long wires above $clock_slew_target ps"
        if {![dict size $drivers] && ![dict size $far_loads]} {
            return
        }

        # A tree buffer that alone loads its input net moves to the centre of
        # its loads, which costs no stage. Otherwise a repeater halfway from
        # the driver to the far pins takes them over.
        dict for {name loads} $far_loads {
            set net    [get_nets $name]
            set driver [get_pins -of_objects $net -filter "direction == output"]
            set cell   [get_cells -of_objects $driver]
            lassign [location [sta::sta_to_db_inst $cell]] driver_x driver_y
            set input  [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
            if {[regexp {^(clkbuf|clock_repeater)_} [get_full_name $cell]] &&
                [llength [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == input"]] == 1 &&
                ![dict exists $::moved_drivers [get_full_name $cell]]} {
                set all    [lmap load [get_pins -of_objects $net -filter "direction == input"] \
                    {location [sta::sta_to_db_inst [get_cells -of_objects $load]]}]
                set centre [list [expr {[tcl::mathop::+ {*}[lmap point $all {lindex $point 0}]] / [llength $all]}] \
                                 [expr {[tcl::mathop::+ {*}[lmap point $all {lindex $point 1}]] / [llength $all]}]]
                set inst [sta::sta_to_db_inst $cell]
                $inst setLocation [expr {round([lindex $centre 0] * $dbu)}] [expr {round([lindex $centre 1] * $dbu)}]
                $inst setPlacementStatus PLACED
                dict set ::moved_drivers [get_full_name $cell] 1
                continue
            }
            set points [lmap load $loads {location [sta::sta_to_db_inst [get_cells -of_objects [get_pins $load]]]}]
            set far_x  [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
            set far_y  [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
            add_buffer clock_repeater_[incr ::clock_repairs] $clock_repeater $net [get_pins $loads] \
                [list [expr {($driver_x + $far_x) / 2}] [expr {($driver_y + $far_y) / 2}]]
        }
        dict for {driver found} $drivers {
            set net [get_nets [dict get $found net]]
            set port [$block findBTerm $driver]
            if {$port ne "NULL"} {
                set box  [$port getBBox]
                set core [$block getCoreArea]
                set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax]) / double($dbu)}]
                set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax]) / double($dbu)}]
                add_buffer clock_port_buffer_[incr ::clock_repairs] $clock_root_buffer $net \
                    [get_pins -of_objects $net -filter "direction == input"] [list $x $y]
                continue
            }
            set cell   [get_cells -of_objects [get_pins $driver]]
            set bigger [next_size [get_property $cell ref_name]]
            if {$bigger ne ""} {
                replace_cell $cell $bigger
                continue
            }

            # At the largest size, a repeater takes the far half of the loads
            lassign [location [sta::sta_to_db_inst $cell]] driver_x driver_y
            set loads {}
            foreach load [get_pins -of_objects $net -filter "direction == input"] {
                lassign [location [sta::sta_to_db_inst [get_cells -of_objects $load]]] x y
                lappend loads [list $load [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y]
            }
            set far [lrange [lsort -real -decreasing -index 1 $loads] 0 [expr {[llength $loads] / 2 - 1}]]
            if {![llength $far]} {
                puts "clock slew: $driver ([get_property $cell ref_name]) has no larger size"
                continue
            }
            set far_x [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / [llength $far]}]
            set far_y [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 3}]] / [llength $far]}]
            puts "clock slew: $driver at its largest size, [llength $far] of [llength $loads] loads moved to a repeater"
            add_buffer clock_repeater_[incr ::clock_repairs] $clock_repeater $net [lmap load $far {lindex $load 0}] \
                [list [expr {($driver_x + $far_x) / 2}] [expr {($driver_y + $far_y) / 2}]]
        }
        estimate_parasitics -placement
    }
}

# Slew is judged with the leaf nets' resistance, the highest measured, and
# the tree's own RC is restored for its arrivals.
proc repair_clock_slew {} {
    global clock_wire_resistance clock_wire_capacitance clock_leaf_resistance clock_leaf_capacitance
    set_wire_rc -clock -resistance $clock_leaf_resistance -capacitance $clock_leaf_capacitance
    estimate_parasitics -placement
    repair_clock_slew_rounds
    set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance
    estimate_parasitics -placement
}

set clock_repairs 0
set moved_drivers {}
set generator_pins {}
repair_clock_slew

# ------------------------------------------------------------------------------
# cclk generator
# ------------------------------------------------------------------------------

# The divider, the inverter behind it and the mux are clocked from the buffer
# at the lclk port, the earliest point of the tree. They stand halfway from
# there to the cclk tree's roots, and the mux drives the roots through a
# buffer of its own, so that each half of the way has one driver.
set port_load   [lindex [get_cells -of_objects [get_pins -of_objects \
    [get_nets [unescaped [[[$block findBTerm lclk] getNet] getName]]] -filter "direction == input"]] 0]
set start_net   [get_nets -of_objects [get_pins -of_objects $port_load -filter "direction == output"]]
set roots       [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $mux_name/Y]] \
    -filter "direction == input"]]
set points      [lmap root $roots {location [sta::sta_to_db_inst $root]}]
lassign [location [sta::sta_to_db_inst $port_load]] port_x port_y
set start_place [list \
    [expr {($port_x + [tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]) / 2}] \
    [expr {($port_y + [tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]) / 2}]]
foreach name $generator_inputs {
    connect_pin $start_net [get_pins $name]
}
set generator [$block findInst $mux_name]
while 1 {
    place_inst -name [unescaped [$generator getName]] -location $start_place -status PLACED
    if {[unescaped [$generator getName]] eq $divider_name} {
        break
    }
    set input [expr {[string match AO22* [[$generator getMaster] getName]] ? "B1" : "A"}]
    set net   [get_nets -of_objects [get_pins [unescaped [$generator getName]]/$input]]
    lappend generator_pins {*}[get_pins -of_objects $net]
    set generator [net_driver [sta::sta_to_db_net $net]]
}
set mux_output [get_nets -of_objects [get_pins $mux_name/Y]]
add_buffer cclk_root $clock_root_buffer $mux_output \
    [get_pins -of_objects $mux_output -filter "direction == input"] $start_place

# cclk tree levels
# The divider's clock-to-output and the mux stand ahead of the cclk tree,
# which puts its registers far behind lclk's. The upper buffers of the cclk
# tree are therefore taken out, as long as the root buffer drives no more than
# cclk_root_fanout loads. Buffers that drive registers stay, so that no leaf
# net grows.
set cclk_net [[[$block findInst cclk_root] findITerm Y] getNet]
set removed 1
while {$removed} {
    set removed 0
    set fanout [llength [lsearch -all -inline -not [lmap iterm [$cclk_net getITerms] {$iterm isInputSignal}] 0]]
    foreach iterm [$cclk_net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set below [[$inst findITerm Y] getNet]
        if {$below eq "NULL"} {
            continue
        }
        set loads [lsearch -all -inline -not [lmap load [$below getITerms] {expr {[$load isInputSignal] ? $load : 0}}] 0]
        set kinds [lsort -unique [lmap load $loads {regexp {^(BUF|ICG)} [[[$load getInst] getMaster] getName]}]]
        if {$kinds ne "1" || $fanout - 1 + [llength $loads] > $cclk_root_fanout} {
            continue
        }
        foreach load $loads {
            $load disconnect
            $load connect $cclk_net
        }
        puts "cclk level: [$inst getName] removed, [llength $loads] loads to the root"
        $iterm disconnect
        [$inst findITerm Y] disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $below
        set removed 1
        break
    }
}
estimate_parasitics -placement
repair_clock_slew

# ------------------------------------------------------------------------------
# Branch taps
# ------------------------------------------------------------------------------

# A buffer below a clock gate passes the clock only when the gate is open
proc behind_clock_gate {inst} {
    while 1 {
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL" || [$net getBTermCount]} {
            return 0
        }
        set inst [net_driver $net]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return 1
        }
        if {![regexp {^(BUF|INV)} $master]} {
            return 0
        }
    }
}

# Nets of a clock's tree that a branch can tap: the outputs of its buffers
# above every clock gate, with their arrival and place
proc tree_taps {clock} {
    set taps {}
    foreach cell [get_cells -filter "ref_name =~ BUF*" *] {
        set output [get_pins -of_objects $cell -filter "direction == output"]
        if {[regexp {^clock_(branch|repeater)_} [get_full_name $cell]] ||
            [lmap found [get_property $output clocks] {get_name $found}] ne $clock ||
            [behind_clock_gate [sta::sta_to_db_inst $cell]]} {
            continue
        }
        lappend taps [list [get_full_name [get_nets -of_objects $output]] [get_property $output arrival_max_rise] \
            {*}[location [sta::sta_to_db_inst $cell]]]
    }
    return $taps
}

# Each picometre off the target and each micrometre of new wire cost alike
# (weighed by branch_wire_cost), as wire on a tree net delays its registers.
# Each branch already on a net costs branch_tap_cost, so that no tree net
# carries so many branches that its slew fails.
proc best_tap {taps x y target} {
    global branch_wire_cost branch_tap_cost tap_use
    set best ""
    set best_cost 1e9
    foreach tap $taps {
        lassign $tap net arrival tap_x tap_y
        set used [expr {[dict exists $tap_use $net] ? [dict get $tap_use $net] : 0}]
        set cost [expr {abs($arrival - $target) + $branch_wire_cost * (abs($tap_x - $x) + abs($tap_y - $y)) +
                        $branch_tap_cost * $used}]
        if {$cost < $best_cost} {
            set best $tap
            set best_cost $cost
        }
    }
    dict incr tap_use [lindex $best 0]
    return $best
}

# Targets at the pins:
#   register files  register mean of their clock less the lead
#   s_cclk buffer   cclk register mean less the port buffer's own delay
# The first pass guesses the branch delays. Later passes measure them and
# move each group's driver to a better tap.
set branch_count 0
set drivers {}
for {set pass 1} {$pass <= $branch_passes} {incr pass} {
    set means {}
    dict for {clock pins} [clock_sink_arrivals] {
        dict set means $clock [lindex [arrival_spread [dict values $pins]] 2]
    }
    set taps      [dict create lclk [tree_taps lclk] fclk [tree_taps fclk] cclk [tree_taps cclk]]
    set tap_use   {}

    dict for {group pins} $groups {
        lassign $group clock row section kind
        set first [lindex $pins 0]
        switch $kind {
            sram    { set target [expr {[dict get $means $clock] - [dict get $sram_clock_lead $clock]}] }
            forward { set target [expr {[dict get $means cclk] - $forward_lead}] }
        }

        # Pin that stands for the group, nearest the pins' centre
        set points {}
        foreach name $pins {
            set iterm [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]] findITerm [lindex [split $name /] end]]
            lassign [$iterm getAvgXY] found x y
            set inst [$iterm getInst]
            set box  [$inst getBBox]
            set side [expr {![[$inst getMaster] isBlock] ? 0 : ($x - [$box xMin] < [$box xMax] - $x ? -1 : 1)}]
            lappend points [list [expr {double($x) / $dbu + $side * $sram_buffer_offset}] [expr {double($y) / $dbu}]]
        }
        set centre_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
        set centre_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
        set anchor [lindex [lsort -real -index 2 [lmap point $points {list {*}$point \
            [expr {abs([lindex $point 0] - $centre_x) + abs([lindex $point 1] - $centre_y)}]}]] 0]
        lassign $anchor anchor_x anchor_y

        set times [lmap name $pins {expr {[llength [get_nets -quiet -of_objects [get_pins $name]]] ? [arrival $name] : 0}}]
        if {![dict exists $drivers $group]} {
            set delay $branch_delay_guess
        } else {
            set tap_driver [get_pins -of_objects [get_nets -of_objects [get_pins [dict get $drivers $group]/A]] \
                -filter "direction == output"]
            set delay [expr {[tcl::mathop::+ {*}$times] / [llength $times] - [get_property $tap_driver arrival_max_rise]}]
        }
        lassign [best_tap [dict get $taps $clock] $anchor_x $anchor_y [expr {$target - $delay}]] net tap_arrival tap_x tap_y

        # The driver stands beside its tap, so that the tree net takes one
        # short stub, and drives the wire to the group. Each pin's buffer
        # stands beside its pin.
        set driver_location [list $tap_x $tap_y]
        if {![dict exists $drivers $group]} {
            set driver clock_branch_[incr branch_count]
            add_buffer $driver $clock_root_buffer [get_nets $net] {} $driver_location
            dict set drivers $group $driver
            foreach name $pins point $points {
                add_buffer clock_branch_[incr branch_count] $branch_buffer [get_nets -of_objects [get_pins $driver/Y]] \
                    [get_pins $name] $point
            }
        } else {
            set driver [dict get $drivers $group]
            set input  [get_pins $driver/A]
            if {[get_full_name [get_nets -of_objects $input]] ne $net} {
                disconnect_pin [get_nets -of_objects $input] $input
                connect_pin [get_nets $net] $input
            }
            place_inst -name $driver -location $driver_location -status PLACED
        }
        dict set targets $group $target
        dict set tapped $group $net
    }
    estimate_parasitics -placement
    repair_clock_slew
}

dict for {group pins} $groups {
    foreach name $pins {
        puts [format "branch %-54s %7.1f ps, target %7.1f ps, tap %s" $name [arrival $name] \
            [dict get $targets $group] [dict get $tapped $group]]
    }
}

# ------------------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------------------

# Gates and register-file branches are balanced on the placement estimate.
# Leaf buffers wait for the global router's wires, as the estimate of a leaf
# net is what misleads most.
report_clock_arrivals
foreach kinds {gate group} {
    balance_clock_units $kinds
    estimate_parasitics -placement
    report_clock_arrivals
}
place_clock_leaves
place_clock_port_buffer s_cclk
repair_clock_slew

detailed_placement
estimate_parasitics -placement
report_clock_arrivals 1

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# Port budgets follow the tree: the constraints are read again now that
# at_mean_arrival finds one.
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]

# scan_en is left free, so that the scan chains' shift paths get hold repair
# along with the functional ones.
unset_case_analysis [get_ports scan_en]

# With both corners in one session, the forwarded clock takes its slow source
# latency at the fast corner too, which shows hold misses at the south
# outputs that one corner at a time does not. Their hold is judged by the
# reports, one corner a session, and not repaired here.
set_false_path -hold -to [get_clocks s_cclk]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $build_dir/cts_func.odb
