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
