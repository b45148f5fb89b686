# ==============================================================================
# clock_tree.tcl   Clock sinks, latencies and tree slews from STA
# ==============================================================================

# The mux that carries cclk, found back from the forwarded clock's port, and
# the divider register that feeds it through an inverter
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "net [$net getName] has no driver"
}

# The result is kept, as the flow later takes the port buffer off its net.
proc clock_generators {} {
    if {[info exists ::clock_generator_names]} {
        return $::clock_generator_names
    }
    set block [ord::get_db_block]
    set inst [net_driver [[$block findBTerm s_cclk] getNet]]
    while {![string match AO22* [[$inst getMaster] getName]]} {
        set inst [net_driver [[$inst findITerm A] getNet]]
    }
    set divider [net_driver [[$inst findITerm B1] getNet]]
    while {[regexp {^(INV|BUF)} [[$divider getMaster] getName]]} {
        set divider [net_driver [[$divider findITerm A] getNet]]
    }
    set ::clock_generator_names [list [$inst getName] [$divider getName]]
    return $::clock_generator_names
}

# Rising-edge arrival at every sink of each clock: register clock pins and,
# when asked, the macros' clock pins. Clock gates and the divider belong to
# the tree and are left out.
proc clock_sink_arrivals {{with_macros 0}} {
    set skip [lmap name [clock_generators] {string map {\\ {}} $name}]
    set pins {}
    foreach pin [all_registers -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[string match ICG* [get_property $cell ref_name]] || [get_full_name $cell] in $skip ||
            [[sta::sta_to_db_inst $cell] getMaster] ne "NULL" && [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
            continue
        }
        lappend pins $pin
    }
    if {$with_macros} {
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] isBlock]} {
                foreach iterm [$inst getITerms] {
                    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {rclk wclk}} {
                        lappend pins [get_pins [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]
                    }
                }
            }
        }
    }
    set arrivals {}
    foreach pin $pins {
        foreach clock [get_property $pin clocks] {
            dict set arrivals [get_name $clock] [get_full_name $pin] [get_property $pin arrival_max_rise]
        }
    }
    return $arrivals
}

# Count, earliest, mean and latest arrival of a list of times
proc arrival_spread {times} {
    set sorted [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    return [list [llength $times] [lindex $sorted 0] $mean [lindex $sorted end]]
}

# Sink spread and worst tree slew of each clock, into the log
proc report_clock_arrivals {{with_slews 0}} {
    dict for {clock pins} [clock_sink_arrivals 1] {
        lassign [arrival_spread [dict values $pins]] count earliest mean latest
        puts [format "clock %-5s %6d sinks  %6.1f to %6.1f ps, mean %6.1f ps, skew %5.1f ps" \
            $clock $count $earliest $latest $mean [expr {$latest - $earliest}]]
    }
    if {$with_slews} {
        dict for {clock worst} [clock_tree_slews] {
            puts [format "clock %-5s worst slew %5.1f ps at %s" $clock {*}$worst]
        }
    }
}

# Worst slew at any pin that a clock reaches: buffers, gates, the mux and the
# sinks, by clock
proc clock_tree_slews {} {
    set worst {}
    foreach pin [get_pins -hierarchical *] {
        set clocks [get_property $pin clocks]
        if {![llength $clocks]} {
            continue
        }
        set slew [get_property $pin slew_max]
        foreach clock $clocks {
            set name [get_name $clock]
            if {![dict exists $worst $name] || $slew > [lindex [dict get $worst $name] 0]} {
                dict set worst $name [list $slew [get_full_name $pin]]
            }
        }
    }
    return $worst
}

# ------------------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------------------

proc iterm_name {iterm} {
    return [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

proc iterm_arrival {iterm} {
    return [get_property [get_pins [iterm_name $iterm]] arrival_max_rise]
}

proc iterm_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each clock net gets its clock and its domain, the port, mux or clock gate
# above it. Buffers and inverters stay in their input's domain. Every other
# load is a sink, except the divider and the mux, whose net is a root.
proc clock_network {} {
    set block [ord::get_db_block]
    lassign [clock_generators] mux_name divider_name
    set mux [$block findInst $mux_name]
    set queue [list \
        [list [[$block findBTerm lclk] getNet] lclk lclk] \
        [list [[$block findBTerm fclk] getNet] fclk fclk] \
        [list [[$mux findITerm Y] getNet] cclk cclk]]
    set network {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net clock domain
        if {$net eq "NULL"} {
            continue
        }
        set name [$net getName]
        if {[dict exists $network $name]} {
            continue
        }
        set loads {}
        set driver ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                continue
            }
            if {![$iterm isInputSignal] || [$inst getName] in [list $mux_name $divider_name]} {
                continue
            }
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                set kind gate
                lappend queue [list [[$inst findITerm GCLK] getNet] $clock [$inst getName]]
            } elseif {[regexp {^(BUF|INV)} $master]} {
                set kind buffer
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] $clock $domain]
                }
            } else {
                set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}]
            }
            lappend loads [list $kind $iterm]
        }
        dict set network $name [dict create net $net clock $clock domain $domain driver $driver loads $loads]
    }
    return $network
}

# Register and macro clock pins below a net
proc clock_sinks_below {network name} {
    set sinks {}
    set queue [list $name]
    while {[llength $queue]} {
        set queue [lassign $queue name]
        foreach load [dict get $network $name loads] {
            lassign $load kind iterm
            switch $kind {
                register - macro {
                    lappend sinks $iterm
                }
                default {
                    set output [expr {$kind eq "gate" ? "GCLK" : "Y"}]
                    set net [[[$iterm getInst] findITerm $output] getNet]
                    if {$net ne "NULL" && [dict exists $network [$net getName]]} {
                        lappend queue [$net getName]
                    }
                }
            }
        }
    }
    return $sinks
}

# Clock nets inside one domain below a net, the net included
proc clock_nets_below {network name} {
    set nets {}
    set queue [list $name]
    while {[llength $queue]} {
        set queue [lassign $queue name]
        lappend nets $name
        foreach load [dict get $network $name loads] {
            lassign $load kind iterm
            if {$kind eq "buffer"} {
                set net [[[$iterm getInst] findITerm Y] getNet]
                if {$net ne "NULL" && [dict exists $network [$net getName]]} {
                    lappend queue [$net getName]
                }
            }
        }
    }
    return $nets
}

# Cells whose clock input can move to another net of its domain:
#   gate   a clock gate, with every register below it
#   leaf   a buffer that drives registers only
#   group  the driver of a register-file branch, ahead of the macros by the lead
#   register  a register that the tree builder hung on a net of buffers
proc clock_units {network kinds} {
    set units {}
    dict for {name info} $network {
        foreach load [dict get $info loads] {
            lassign $load kind iterm
            set inst [$iterm getInst]
            set inst_name [$inst getName]
            if {$kind eq "gate"} {
                set unit gate
            } elseif {$kind eq "register"} {
                if {[lsort -unique [lmap other [dict get $info loads] {lindex $other 0}]] eq "register"} {
                    continue
                }
                set unit register
            } elseif {$kind ne "buffer"} {
                continue
            } else {
                set output [[$inst findITerm Y] getNet]
                if {$output eq "NULL" || ![dict exists $network [$output getName]]} {
                    continue
                }
                set load_kinds [lsort -unique [lmap below [dict get $network [$output getName] loads] {lindex $below 0}]]
                if {$load_kinds eq "register"} {
                    set unit leaf
                } elseif {[string match clock_branch_* $inst_name] && $load_kinds eq "buffer" &&
                          [lsort -unique [lmap sink [clock_sinks_below $network [$output getName]] \
                              {expr {[[[$sink getInst] getMaster] isBlock]}}]] eq "1"} {
                    set unit group
                } else {
                    continue
                }
            }
            if {$unit in $kinds} {
                lappend units [list $unit $iterm $name [dict get $info clock]]
            }
        }
    }
    return $units
}

# ------------------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------------------

# Each unit far from its target moves its clock input to the net of its own
# domain whose predicted arrival suits it best. The prediction adds the
# unit's present delay to its sinks to the arrival at the nearest pin of the
# new net and a wire delay for the distance. Register targets are the
# register mean of the clock. Returns the number of moves.
proc balance_clock_units {kinds {remove_idle 1}} {
    global clock_balance_tolerance clock_balance_gain clock_balance_distance clock_balance_wire_delay \
        clock_balance_wire_cost clock_balance_load_cost clock_balance_slew clock_balance_net_loads sram_clock_lead
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set network [clock_network]

    set means {}
    dict for {clock pins} [clock_sink_arrivals] {
        dict set means $clock [lindex [arrival_spread [dict values $pins]] 2]
    }

    set units {}
    set domains {}
    foreach unit [clock_units $network $kinds] {
        lassign $unit kind iterm net clock
        if {$kind eq "register"} {
            set sinks [list $iterm]
        } else {
            set output [[$iterm getInst] findITerm [expr {$kind eq "gate" ? "GCLK" : "Y"}]]
            if {[$output getNet] eq "NULL" || ![dict exists $network [[$output getNet] getName]]} {
                continue
            }
            set sinks [clock_sinks_below $network [[$output getNet] getName]]
        }
        set times {}
        foreach sink $sinks {
            if {$kind eq "group" || ![[[$sink getInst] getMaster] isBlock]} {
                lappend times [iterm_arrival $sink]
            }
        }
        if {![llength $times]} {
            continue
        }
        set target [dict get $means $clock]
        if {$kind eq "group"} {
            set target [expr {$target - [dict get $sram_clock_lead $clock]}]
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        if {abs($mean - $target) > $clock_balance_tolerance} {
            lappend units [list {*}$unit $mean $target]
            dict set domains [dict get $network $net domain] 1
        }
    }

    # Pins of every net that can take a unit, with their place and arrival
    set taps {}
    dict for {name info} $network {
        if {![dict exists $domains [dict get $info domain]]} {
            continue
        }
        set driver [dict get $info driver]
        if {$driver ne "" && [string match clock_branch_* [[$driver getInst] getName]]} {
            continue
        }
        if {$driver ne "" && [get_property [get_pins [iterm_name $driver]] slew_max] > $clock_balance_slew} {
            continue
        }
        set points {}
        foreach load [dict get $info loads] {
            set iterm [lindex $load 1]
            lappend points [list {*}[iterm_point $iterm] [iterm_arrival $iterm]]
        }
        if {$driver ne ""} {
            lappend points [list {*}[iterm_point $driver] [iterm_arrival $driver]]
        }
        dict lappend taps [dict get $info domain] [list $name $points]
    }

    # A net that takes a unit keeps its own driver, and a unit that moved
    # offers its output to no other, so that no move closes a loop.
    set moves 0
    set uses {}
    set moved {}
    foreach unit [lsort -real -decreasing -index 4 $units] {
        lassign $unit kind iterm net clock mean target
        set domain [dict get $network $net domain]
        set own    [expr {$mean - [iterm_arrival $iterm]}]
        lassign [iterm_point $iterm] x y
        set below {}
        set output ""
        if {$kind ne "register"} {
            set output [[[$iterm getInst] findITerm [expr {$kind eq "gate" ? "GCLK" : "Y"}]] getNet]
            if {[dict exists $uses [$output getName]]} {
                continue
            }
            if {$kind ne "gate"} {
                set below [clock_nets_below $network [$output getName]]
            }
        }
        set best_cost [expr {abs($mean - $target)}]
        set best ""
        foreach tap [dict get $taps $domain] {
            lassign $tap name points
            if {$name eq $net || $name in $below || [dict exists $moved $name]} {
                continue
            }
            set used [expr {[dict exists $uses $name] ? [dict get $uses $name] : 0}]
            if {$used >= $clock_balance_net_loads} {
                continue
            }
            foreach point $points {
                lassign $point tap_x tap_y arrival
                set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
                if {$distance > $clock_balance_distance} {
                    continue
                }
                set predicted [expr {$arrival + $clock_balance_wire_delay * $distance + $own}]
                set cost [expr {abs($predicted - $target) + $clock_balance_wire_cost * $distance +
                                $clock_balance_load_cost * $used}]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best [list $name $predicted $distance]
                }
            }
        }
        if {$best eq "" || abs($mean - $target) - $best_cost < $clock_balance_gain} {
            continue
        }
        lassign $best name predicted distance
        set pin [get_pins [iterm_name $iterm]]
        lappend ::clock_balance_moves [list $clock [get_full_name $pin] [get_full_name [get_nets -of_objects $pin]]]
        disconnect_pin [get_nets -of_objects $pin] $pin
        connect_pin [get_nets [string map {\\ {}} $name]] $pin
        dict incr uses $name
        if {$output ne ""} {
            dict set moved [$output getName] 1
        }
        incr moves
        puts [format "balance %-5s %-6s %-60s %6.1f -> %6.1f ps (target %6.1f), %5.1f um to %s" \
            $clock $kind [iterm_name $iterm] $mean $predicted $target $distance $name]
    }
    if {$remove_idle} {
        remove_idle_clock_buffers $network
    }
    return $moves
}

# On the rerouted wires, a move goes back when its new net has a clock pin
# over clock_balance_slew_limit (run 017: a clock gate clone moved 7.2 um onto
# a delay buffer's net read 94.7 ps at its clock pin). The limit lies above
# the slew target, which the slew step after the balance works to, as
# undoing every move over the target (50.4 to 97.0 ps, 22 of 51 in the gate
# round) widened lclk's skew from 70.6 to 90.2 ps. The moves that stay are
# kept for undo_worse_balance.
proc undo_missed_balance {} {
    global clock_balance_slew_limit
    set kept {}
    set undone 0
    foreach move [lreverse $::clock_balance_moves] {
        lassign $move clock name old
        set pin  [get_pins $name]
        set slew [input_net_slew [get_full_name [get_cells -of_objects $pin]]]
        if {$slew <= $clock_balance_slew_limit} {
            lappend kept $move
            continue
        }
        puts [format "balance undone for %s, %.1f ps of slew on its new net" $name $slew]
        disconnect_pin [get_nets -of_objects $pin] $pin
        connect_pin [get_nets $old] $pin
        incr undone
    }
    set ::clock_balance_moves [lreverse $kept]
    puts "balance: $undone of [expr {$undone + [llength $kept]}] moves undone for slew on the rerouted wires"
    return $undone
}

# Skew of each clock over all its sinks
proc clock_skews {} {
    set skews {}
    dict for {clock pins} [clock_sink_arrivals 1] {
        lassign [arrival_spread [dict values $pins]] count earliest mean latest
        dict set skews $clock [expr {$latest - $earliest}]
    }
    return $skews
}

# The moves of a round go back to their old nets for every clock whose skew
# the round made worse
proc undo_worse_balance {before after} {
    set undone 0
    foreach move [lreverse $::clock_balance_moves] {
        lassign $move clock name old
        if {[dict get $after $clock] <= [dict get $before $clock]} {
            continue
        }
        set pin [get_pins $name]
        disconnect_pin [get_nets -of_objects $pin] $pin
        connect_pin [get_nets $old] $pin
        incr undone
    }
    dict for {clock skew} $after {
        if {$skew > [dict get $before $clock]} {
            puts [format "balance undone for %-5s skew %5.1f ps against %5.1f ps before the round" \
                $clock $skew [dict get $before $clock]]
        }
    }
    return $undone
}

# Buffers left without loads by the moves, and their drivers in turn
proc remove_idle_clock_buffers {network} {
    set buffers {}
    dict for {name info} $network {
        foreach load [dict get $info loads] {
            lassign $load kind iterm
            if {$kind eq "buffer"} {
                lappend buffers [$iterm getInst]
            }
        }
    }
    set removed 1
    while {$removed} {
        set removed 0
        set kept {}
        foreach inst $buffers {
            set net [[$inst findITerm Y] getNet]
            if {$net ne "NULL" && ([$net getITermCount] > 1 || [$net getBTermCount])} {
                lappend kept $inst
                continue
            }
            set name [string map {\\ {}} [$inst getName]]
            puts "balance removes idle $name"
            set output [expr {$net eq "NULL" ? "" : [get_nets [string map {\\ {}} [$net getName]]]}]
            set input  [get_nets -of_objects [get_pins $name/A]]
            disconnect_pin $input [get_pins $name/A]
            if {$output ne ""} {
                disconnect_pin $output [get_pins $name/Y]
                delete_net $output
            }
            delete_instance [get_cells $name]
            incr removed
        }
        set buffers $kept
    }
}

# ------------------------------------------------------------------------------
# Leaf placement
# ------------------------------------------------------------------------------

# A leaf buffer far from the centre of its registers moves there, so that the
# long wire is its input net, which the router keeps on the clock layers,
# and the leaf net that it routes on M2 and M3 stays short.
proc place_clock_leaves {} {
    global clock_leaf_offset
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set network [clock_network]
    set moves 0
    foreach unit [clock_units $network leaf] {
        set inst [[lindex $unit 1] getInst]
        set sinks [dict get $network [[[$inst findITerm Y] getNet] getName] loads]
        set points [lmap sink $sinks {iterm_point [lindex $sink 1]}]
        set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
        lassign [iterm_point [lindex $unit 1]] now_x now_y
        set distance [expr {(abs($x - $now_x) + abs($y - $now_y)) / double($dbu)}]
        if {$distance <= $clock_leaf_offset} {
            continue
        }
        set box [$inst getBBox]
        $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
        $inst setPlacementStatus PLACED
        puts [format "leaf %-40s moved %5.1f um to its %d registers" [$inst getName] $distance [llength $points]]
        incr moves
    }
    return $moves
}

# The buffer of a clock output port stands at the port, since the net from
# it to the pin is a signal net on the lower layers.
proc place_clock_port_buffer {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set inst  [net_driver [$bterm getNet]]
    set box   [$bterm getBBox]
    set core  [$block getCoreArea]
    set size  [$inst getBBox]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$size getDX])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$size getDY])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Slew
# ------------------------------------------------------------------------------

# Next size up of a clock cell on its ladder, any Vt flavour
proc next_size {cell} {
    global clock_cell_ladders
    regexp {^(.*)(_ASAP7_75t_\w+)$} $cell -> base flavour
    foreach ladder $clock_cell_ladders {
        set position [lsearch -exact $ladder $base]
        if {$position >= 0 && $position < [llength $ladder] - 1} {
            return [lindex $ladder [expr {$position + 1}]]$flavour
        }
    }
    return ""
}

# Each driver of a clock net with a pin over the slew target climbs one size.
# A driver that switches fast already sits at the end of a long wire, which
# a larger size does not help, and is left to the report.
proc upsize_slow_clock_drivers {} {
    global clock_slew_target clock_wire_slew_share
    set network [clock_network]
    set changes {}
    dict for {name info} $network {
        set driver [dict get $info driver]
        if {$driver eq ""} {
            continue
        }
        set worst 0
        foreach load [dict get $info loads] {
            set worst [expr {max($worst, [get_property [get_pins [iterm_name [lindex $load 1]]] slew_max])}]
        }
        set driver_pin [get_pins [iterm_name $driver]]
        if {$worst <= $clock_slew_target || [get_property $driver_pin slew_max] <= $clock_wire_slew_share * $clock_slew_target} {
            continue
        }
        set cell [get_cells -of_objects $driver_pin]
        set bigger [next_size [get_property $cell ref_name]]
        if {$bigger eq ""} {
            continue
        }
        puts [format "slew %-50s %5.1f ps, %s to %s" [get_full_name $cell] $worst [get_property $cell ref_name] $bigger]
        set above [input_net_slew [get_full_name $cell]]
        lappend changes [list size [get_full_name $cell] [get_property $cell ref_name] $above]
        replace_cell $cell $bigger
    }
    return $changes
}

# A leaf buffer whose registers are spread too far for their slew gets a
# twin on the same input net, which takes the half of its registers on the
# far side of their longer extent. A twin of a trunk buffer is not made, as
# its input wire then grows and a clock gate cannot drive it. Both then stand at the centre of their own
# half, and the level of the tree is kept.
proc split_slow_clock_leaves {} {
    global clock_slew_target clock_wire_slew_share
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set network [clock_network]
    set changes {}
    dict for {net_name info} $network {
        set driver [dict get $info driver]
        if {$driver eq ""} {
            continue
        }
        set inst [$driver getInst]
        set name [string map {\\ {}} [$inst getName]]
        if {![string match BUF* [[$inst getMaster] getName]] || [string match clock_branch_* $name] ||
            [lsort -unique [lmap load [dict get $info loads] {lindex $load 0}]] ne "register"} {
            continue
        }
        set sinks [lmap load [dict get $info loads] {lindex $load 1}]
        if {[llength $sinks] < 2} {
            continue
        }
        set worst [tcl::mathfunc::max {*}[lmap sink $sinks {get_property [get_pins [iterm_name $sink]] slew_max}]]
        if {$worst <= $clock_slew_target ||
            [get_property [get_pins $name/Y] slew_max] > $clock_wire_slew_share * $clock_slew_target} {
            continue
        }
        set points [lmap sink $sinks {list $sink {*}[iterm_point $sink]}]
        set xs [lmap point $points {lindex $point 1}]
        set ys [lmap point $points {lindex $point 2}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set points [lsort -integer -index $axis $points]
        set half   [expr {[llength $points] / 2}]
        # Brackets inside a name break its SPEF round trip (run 014)
        set twin   [string map {\\ {} [ _ ] _} $name]_twin
        lappend changes [list split $name $twin [$inst getLocation] [input_net_slew $name]]
        make_instance $twin [get_property [get_cells $name] ref_name]
        set twin_net [make_net $twin]
        connect_pin [get_nets -of_objects [get_pins $name/A]] [get_pins $twin/A]
        connect_pin $twin_net [get_pins $twin/Y]
        foreach point [lrange $points $half end] {
            set pin [get_pins [iterm_name [lindex $point 0]]]
            disconnect_pin [get_nets -of_objects $pin] $pin
            connect_pin $twin_net $pin
        }
        foreach cell [list $name $twin] part [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] {
            set x [expr {round([tcl::mathop::+ {*}[lmap point $part {lindex $point 1}]] / double([llength $part]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap point $part {lindex $point 2}]] / double([llength $part]))}]
            set db_inst [$block findInst $cell]
            if {$db_inst eq "NULL"} {
                set db_inst [sta::sta_to_db_inst [get_cells $cell]]
            }
            set box [$db_inst getBBox]
            $db_inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
            $db_inst setPlacementStatus PLACED
        }
        puts [format "split %-50s %5.1f ps at its loads, %d and %d" $name $worst $half [expr {[llength $points] - $half}]]
    }
    return $changes
}

# A buffer that drives only buffers and switches fast, such as a branch
# driver of the register files beside its tap or the root of a gated tree,
# already stands at a size that a larger one does not help. Its wire to the
# far loads is the cause, and shows only on global wires. A repeater halfway
# to the far half of its loads, rounded up, takes them over, in the same way
# as the tree's own slew repair. With the odd load left near the driver, a
# repeater of run 024's trial stood beside it and slowed the net.
proc repeat_slow_clock_wires {} {
    global clock_wire_slew_target clock_wire_slew_share clock_repeater
    set block [ord::get_db_block]
    set network [clock_network]
    set changes {}
    dict for {net_name info} $network {
        set driver [dict get $info driver]
        if {$driver eq ""} {
            continue
        }
        set inst [$driver getInst]
        set name [string map {\\ {}} [$inst getName]]
        set loads [lmap load [dict get $info loads] {lindex $load 1}]
        if {![string match BUF* [[$inst getMaster] getName]] || [llength $loads] < 1 ||
            [lsort -unique [lmap load [dict get $info loads] {lindex $load 0}]] ne "buffer"} {
            continue
        }
        set worst [tcl::mathfunc::max {*}[lmap load $loads {get_property [get_pins [iterm_name $load]] slew_max}]]
        if {$worst <= $clock_wire_slew_target ||
            [get_property [get_pins $name/Y] slew_max] > $clock_wire_slew_share * $clock_wire_slew_target} {
            continue
        }
        lassign [iterm_point $driver] driver_x driver_y
        set points [lmap load $loads {list $load {*}[iterm_point $load]}]
        set points [lsort -integer -decreasing -index 3 [lmap point $points \
            {list {*}$point [expr {abs([lindex $point 1] - $driver_x) + abs([lindex $point 2] - $driver_y)}]}]]
        set far [lrange $points 0 [expr {([llength $points] + 1) / 2 - 1}]]
        set far_x [expr {[tcl::mathop::+ {*}[lmap point $far {lindex $point 1}]] / double([llength $far])}]
        set far_y [expr {[tcl::mathop::+ {*}[lmap point $far {lindex $point 2}]] / double([llength $far])}]
        # Brackets inside a name break its SPEF round trip (run 014)
        set repeater [string map {[ _ ] _} $name]_repeater
        make_instance $repeater $clock_repeater
        set repeater_net [make_net $repeater]
        connect_pin [get_nets -of_objects [get_pins $name/Y]] [get_pins $repeater/A]
        connect_pin $repeater_net [get_pins $repeater/Y]
        foreach point $far {
            set pin [get_pins [iterm_name [lindex $point 0]]]
            disconnect_pin [get_nets -of_objects $pin] $pin
            connect_pin $repeater_net $pin
        }
        set db_inst [$block findInst $repeater]
        set box [$db_inst getBBox]
        $db_inst setLocation [expr {round(($driver_x + $far_x) / 2 - [$box getDX] / 2)}] \
            [expr {round(($driver_y + $far_y) / 2 - [$box getDY] / 2)}]
        $db_inst setPlacementStatus PLACED
        lappend changes [list repeat $name $repeater $worst]
        puts [format "repeat %-50s %5.1f ps at its loads, %d of %d to %s" $name $worst [llength $far] \
            [llength $points] $repeater]
    }
    return $changes
}

# Worst slew at the loads of a repeated driver and of its repeater
proc repeated_wire_slew {name repeater} {
    set worst 0
    foreach driver [list $name/Y $repeater/Y] {
        foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $driver]] -filter "direction == input"] {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    return $worst
}

# Worst slew at the pins of the net that feeds a cell
proc input_net_slew {cell} {
    set worst 0
    foreach input [get_pins -of_objects [get_cells $cell] -filter "direction == input"] {
        if {![llength [get_property $input clocks]]} {
            continue
        }
        foreach pin [get_pins -of_objects [get_nets -of_objects $input]] {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    return $worst
}

# A size step or a twin loads the net above it, and a repeater the driver's
# own net. Once routed, each change that leaves that net over the slew target,
# and worse than before, is undone.
proc undo_slow_clock_changes {changes} {
    global clock_slew_target clock_wire_slew_target
    set block [ord::get_db_block]
    set undone 0
    foreach change $changes {
        lassign $change kind name
        if {$kind eq "repeat"} {
            lassign $change kind name repeater before
            set after [repeated_wire_slew $name $repeater]
            if {$after <= $clock_wire_slew_target || $after < $before} {
                continue
            }
            set repeater_net [get_nets -of_objects [get_pins $repeater/Y]]
            set net          [get_nets -of_objects [get_pins $name/Y]]
            foreach pin [get_pins -of_objects $repeater_net -filter "direction == input"] {
                disconnect_pin $repeater_net $pin
                connect_pin $net $pin
            }
            disconnect_pin $net [get_pins $repeater/A]
            disconnect_pin $repeater_net [get_pins $repeater/Y]
            delete_net $repeater_net
            delete_instance [get_cells $repeater]
            puts [format "slew undo %-6s %-50s %5.1f ps at its loads, %5.1f ps before" $kind $name $after $before]
            incr undone
            continue
        }
        set above [input_net_slew $name]
        if {$above <= $clock_slew_target || $above <= [lindex $change end]} {
            continue
        }
        if {$kind eq "size"} {
            replace_cell [get_cells $name] [lindex $change 2]
        } else {
            lassign $change kind name twin location
            set twin_net [get_nets -of_objects [get_pins $twin/Y]]
            set net      [get_nets -of_objects [get_pins $name/Y]]
            foreach pin [get_pins -of_objects $twin_net -filter "direction == input"] {
                disconnect_pin $twin_net $pin
                connect_pin $net $pin
            }
            disconnect_pin [get_nets -of_objects [get_pins $twin/A]] [get_pins $twin/A]
            disconnect_pin $twin_net [get_pins $twin/Y]
            delete_net $twin_net
            delete_instance [get_cells $twin]
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                set inst [sta::sta_to_db_inst [get_cells $name]]
            }
            $inst setLocation {*}$location
            $inst setPlacementStatus PLACED
        }
        puts [format "slew undo %-6s %-50s %5.1f ps at the net above, %5.1f ps before" $kind $name $above [lindex $change end]]
        incr undone
    }
    return $undone
}
