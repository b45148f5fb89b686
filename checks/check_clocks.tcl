# ==============================================================================
# check_clocks.tcl   Clock insertion, skew and tree slew at one corner
# ==============================================================================

set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "SS"}]
set mode   [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set check_title "CHECK CLOCKS $corner $mode"

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

set skew_limit       80.0
set insertion_limits {fclk 350.0 lclk 350.0 cclk 420.0}
set slew_limit       60.0
set clock_mux        u_clock_reset.u_cclk_mux

source checks/timing_session.tcl

# In shift the mux passes lclk, so the cclk registers take lclk.
set domains  {fclk lclk cclk}
set clock_of [dict create fclk fclk lclk lclk cclk [expr {$mode eq "shift" ? "lclk" : "cclk"}]]

# ------------------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------------------

# The network is traced from the two clock ports and from the mux output,
# through buffers, inverters and clock gates, down to the register clock pins
# and the macros' rclk and wclk. Each sink keeps its domain and whether the
# tree inverts the clock on the way.
set mux_output [lindex [get_pins -of_objects [get_cells $clock_mux] -filter "direction == output"] 0]
set queue [list \
    [list [pin_net [sta::find_pin fclk]] fclk 0] \
    [list [pin_net [sta::find_pin lclk]] lclk 0] \
    [list [$mux_output net] cclk 0]]

# The divider reaches the mux on B1 (clk0 of the AO22 that maps the mux
# wrapper), through inverters or buffers. Its clock pin is part of the tree
# and no sink, as are, in func, the pins from its output to the mux.
set divider_path {}
set pin [get_pins $clock_mux/B1]
while {1} {
    set driver [net_driver [$pin net]]
    lappend divider_path $pin $driver
    set cell [[$driver instance] liberty_cell]
    if {!([$cell is_buffer] || [$cell is_inverter])} {
        break
    }
    set pin [lindex [get_pins -of_objects [$driver instance] -filter "direction == input"] 0]
}
set divider [get_full_name [$driver instance]]

set sinks       {}
set tree_pins   [list [list $mux_output cclk]]
set tree_cells  {}
set reported    {}
set strays      {}
set mux_inverted 0
set visited     {}
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net domain inverted
    if {[dict exists $visited [get_full_name $net]]} {
        continue
    }
    dict set visited [get_full_name $net] 1
    foreach pin [net_pins $net] {
        if {[$pin is_top_level_port]} {
            if {[$pin is_load]} {
                lappend reported [list $pin $domain $inverted]
                lappend tree_pins [list $pin $domain]
            }
            continue
        }
        if {![$pin is_load]} {
            continue
        }
        set inst [$pin instance]
        set cell [$inst liberty_cell]
        if {[get_full_name $inst] eq $clock_mux} {
            lappend tree_pins [list $pin $domain]
            set mux_inverted $inverted
            continue
        }
        if {[get_full_name $inst] eq $divider} {
            lappend tree_pins [list $pin $domain]
            lappend reported [list $pin $domain $inverted]
            continue
        }
        if {[$cell name] in $sram_masters || [get_property $pin is_register_clock]} {
            lappend tree_pins [list $pin $domain]
            lappend sinks [list $pin $domain $inverted]
            continue
        }
        if {!([$cell is_buffer] || [$cell is_inverter] || [string match ICG* [$cell name]])} {
            lappend strays [list $pin $domain]
            continue
        }
        lappend tree_pins [list $pin $domain]
        dict incr tree_cells $domain
        set iterator [$inst pin_iterator]
        while {[$iterator has_next]} {
            set output [$iterator next]
            if {[$output is_driver] && [$output net] ne "NULL"} {
                lappend tree_pins [list $output $domain]
                lappend queue [list [$output net] $domain [expr {$inverted ^ [$cell is_inverter]}]]
            }
        }
        $iterator finish
    }
}

if {$mode eq "func"} {
    foreach pin $divider_path {
        lappend tree_pins [list $pin cclk]
    }
}

if {$mode eq "shift"} {
    set shifted {}
    foreach sink $sinks {
        lassign $sink pin domain inverted
        if {$domain eq "cclk"} {
            set inverted [expr {$inverted ^ $mux_inverted}]
        }
        lappend shifted [list $pin $domain $inverted]
    }
    set sinks $shifted
}

puts "Clocks at $corner in $mode"
puts "  database     $database"
puts "  parasitics   $parasitics"
puts "  clocks       [expr {$clock_tree_built ? "propagated" : "ideal, no clock tree in the database"}]"

foreach stray $strays {
    fail "clock [lindex $stray 1] reaches [get_full_name [lindex $stray 0]], which is neither a sink nor a tree cell"
}

# Every register clock pin and every macro clock pin must be on the network
set reached {}
foreach sink [concat $sinks $reported] {
    dict set reached [get_full_name [lindex $sink 0]] 1
}
set clock_pins [sta::all_registers -clock_pins]
foreach master $sram_masters {
    foreach macro [get_cells -quiet -filter "ref_name == $master" *] {
        lappend clock_pins {*}[get_pins -of_objects $macro -filter "name == rclk || name == wclk"]
    }
}
set unreached {}
foreach pin $clock_pins {
    if {![dict exists $reached [get_full_name $pin]]} {
        dict set unreached [get_full_name $pin] 1
    }
}
if {[dict size $unreached]} {
    fail "[dict size $unreached] register or macro clock pins on no clock tree, first [lrange [dict keys $unreached] 0 2]"
}

# ------------------------------------------------------------------------------
# Insertion delay and skew
# ------------------------------------------------------------------------------

# The active edge of a sink, from the Liberty arcs of its clock pin
set edge_cache {}
proc active_edge {pin} {
    global edge_cache
    set cell [[$pin instance] liberty_cell]
    set port [[$pin liberty_port] name]
    set key "[$cell name]/$port"
    if {![dict exists $edge_cache $key]} {
        set edges {}
        foreach arc_set [$cell timing_arc_sets] {
            if {[[$arc_set from] name] eq $port && [$arc_set role] in {"Reg Clk to Q" setup hold}} {
                foreach arc [$arc_set timing_arcs] {
                    dict set edges [$arc from_edge_name] 1
                }
            }
        }
        dict set edge_cache $key [dict keys $edges]
    }
    return [dict get $edge_cache $key]
}

set insertions {}
set results    {}
set counts     {}
set unclocked  {}
foreach sink $sinks {
    lassign $sink pin domain inverted
    set expected [dict get $clock_of $domain]
    dict incr counts "$domain [expr {[[[$pin instance] liberty_cell] name] in $sram_masters ? "macro" : "register"}]"
    set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
    set edge [active_edge $pin]
    if {$clocks ne [list $expected] || [llength $edge] != 1} {
        set clocks [expr {[llength $clocks] ? $clocks : "no clock"}]
        lappend unclocked "[get_full_name $pin] ($clocks, active edge [join $edge /])"
        continue
    }
    if {!$clock_tree_built} {
        continue
    }
    set source_edge [expr {$inverted ? [dict get {rise fall fall rise} $edge] : $edge}]
    set arrival [get_property $pin arrival_max_$edge]
    set edge_time [sta::time_sta_ui [[sta::find_clock $expected] time $source_edge]]
    dict lappend insertions $domain [list [expr {$arrival - $edge_time}] [get_full_name $pin]]
}
if {[llength $unclocked]} {
    fail "[llength $unclocked] sinks without exactly their own clock, first [lrange $unclocked 0 2]"
}

puts ""
puts "Insertion is the late arrival at each sink's active edge, with the SDC's derates (ps)."
puts [format "%-6s %-6s %9s %7s %6s %8s %8s %8s %7s %9s %6s" \
    domain clock registers macro tree min max mean skew insertion skew]
puts [format "%-6s %-6s %9s %7s %6s %8s %8s %8s %7s %9s %6s" \
    "" "" "" pins cells "" "" "" "" limit limit]
foreach domain $domains {
    set registers [expr {[dict exists $counts "$domain register"] ? [dict get $counts "$domain register"] : 0}]
    set macros    [expr {[dict exists $counts "$domain macro"] ? [dict get $counts "$domain macro"] : 0}]
    set cells     [expr {[dict exists $tree_cells $domain] ? [dict get $tree_cells $domain] : 0}]
    set limit     [dict get $insertion_limits $domain]
    if {$registers + $macros == 0} {
        puts [format "%-6s %-6s %9d %7d %6d" $domain [dict get $clock_of $domain] 0 0 $cells]
        fail "$domain: no sink found"
        continue
    }
    if {!$clock_tree_built} {
        puts [format "%-6s %-6s %9d %7d %6d %8s %8s %8s %7s %9.0f %6.0f" $domain [dict get $clock_of $domain] \
            $registers $macros $cells ideal ideal ideal ideal $limit $skew_limit]
        continue
    }
    set values [lsort -real -index 0 [dict get $insertions $domain]]
    set times  [lmap value $values {lindex $value 0}]
    set low    [lindex $times 0]
    set high   [lindex $times end]
    set mean   [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set skew   [expr {$high - $low}]
    dict set results $domain [list $low [lindex $values 0 1] $high [lindex $values end 1] $skew $limit]
    puts [format "%-6s %-6s %9d %7d %6d %8.1f %8.1f %8.1f %7.1f %9.0f %6.0f" $domain [dict get $clock_of $domain] \
        $registers $macros $cells $low $high $mean $skew $limit $skew_limit]
}
foreach entry $reported {
    lassign $entry pin domain inverted
    set kind [expr {[$pin is_top_level_port] ? "forwarded clock port" : "divider clock pin"}]
    if {$clock_tree_built} {
        set edge_time [sta::time_sta_ui [[sta::find_clock [dict get $clock_of $domain]] time [expr {$inverted ? "fall" : "rise"}]]]
        puts [format "Reported only, %s %s (%s): arrival %.1f ps" \
            $kind [get_full_name $pin] $domain [expr {[get_property $pin arrival_max_rise] - $edge_time}]]
    } else {
        puts "Reported only, $kind [get_full_name $pin] ($domain)"
    }
}
puts ""

if {!$clock_tree_built} {
    stop "no clock tree in $database: clocks are ideal, so insertion, skew and slew are not measured"
}

foreach domain $domains {
    if {![dict exists $results $domain]} {
        continue
    }
    lassign [dict get $results $domain] low first high last skew limit
    if {$high > $limit} {
        fail [format "%s: insertion %.1f ps at %s, limit %.0f ps" $domain $high $last $limit]
    } else {
        pass [format "%s: insertion %.1f ps, limit %.0f ps" $domain $high $limit]
    }
    if {$skew > $skew_limit} {
        fail [format "%s: skew %.1f ps between %s and %s, limit %.0f ps" $domain $skew $first $last $skew_limit]
    } else {
        pass [format "%s: skew %.1f ps, limit %.0f ps" $domain $skew $skew_limit]
    }
}

# ------------------------------------------------------------------------------
# Slew at every pin of the tree
# ------------------------------------------------------------------------------

set slews {}
set seen  {}
foreach entry $tree_pins {
    lassign $entry pin domain
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} {
        continue
    }
    dict set seen $name 1
    set cell [expr {[$pin is_top_level_port] ? "port" : [[[$pin instance] liberty_cell] name]}]
    lappend slews [list [get_property $pin slew_max] $domain $name $cell]
}

set slews [lsort -real -decreasing -index 0 $slews]
set over 0
foreach entry $slews {
    if {[lindex $entry 0] > $slew_limit} {
        incr over
    }
}
puts [format "Slew at %d clock-tree pins (ps), the ten worst:" [llength $slews]]
puts [format "%8s  %-6s %-28s %s" slew domain cell pin]
foreach entry [lrange $slews 0 9] {
    lassign $entry slew domain name cell
    puts [format "%8.1f  %-6s %-28s %s" $slew $domain $cell $name]
}
puts ""
if {$over} {
    fail [format "slew: %d clock-tree pins over %.0f ps, worst %.1f ps at %s" \
        $over $slew_limit [lindex $slews 0 0] [lindex $slews 0 2]]
} else {
    pass [format "slew: worst %.1f ps over %d clock-tree pins, limit %.0f ps" \
        [lindex $slews 0 0] [llength $slews] $slew_limit]
}

verdict
