# ==============================================================================
# report_hold_buffers.tcl   Hold-buffer area by cause on the routed design
# ==============================================================================

# Mission mode times the scan paths as well, since the SI checks of the kit's
# scan flops do not depend on scan_en.
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "FF"}]
set mode   [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set check_title "REPORT HOLD BUFFERS $corner $mode"

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

set area_limit   10.0
set spare_margin 10.0
set hold_pattern {^hold[0-9]+$}
set clock_mux    u_clock_reset.u_cclk_mux
set port_edges   {w_ west e_ east s_ south}
set causes {
    lclk-cclk sram scan
    west-in east-in south-in west-out east-out south-out
    gated-subtrees one-subtree untimed
}
set cause_names {
    lclk-cclk      "lclk and cclk"
    sram           "SRAM pins"
    scan           "scan chains"
    west-in        "west inputs"
    east-in        "east inputs"
    south-in       "south inputs"
    west-out       "west outputs"
    east-out       "east outputs"
    south-out      "south outputs"
    gated-subtrees "gated subtrees"
    one-subtree    "one subtree"
    untimed        "no timed path"
}

source checks/timing_session.tcl

set reference [expr {[info exists ::env(CHECK_REFERENCE_DB)] ? $::env(CHECK_REFERENCE_DB) : "$build_dir/placed.odb"}]
set list_file [expr {[info exists ::env(CHECK_HOLD_LIST)] ? $::env(CHECK_HOLD_LIST) : "build/checks-timing/hold_buffers_$mode.txt"}]

# ------------------------------------------------------------------------------
# Hold buffers
# ------------------------------------------------------------------------------

# A hold buffer is a cell that repair_timing -hold named hold<N> and that the
# reference database, taken before any timing repair, does not hold. Either
# test alone can mislead: a name from synthesis could match, and the clock
# tree and setup repair add cells too.
if {![file exists $reference]} {
    stop "reference database $reference is missing"
}
if {[file normalize $reference] eq [file normalize $database]} {
    stop "$database is its own reference"
}
set reference_db [odb::dbDatabase_create]
odb::read_db $reference_db $reference
set known {}
foreach inst [[[$reference_db getChip] getBlock] getInsts] {
    dict set known [$inst getName] 1
}
odb::dbDatabase_destroy $reference_db

set dbu        [$block getDefUnits]
set cell_area  0.0
set cell_count 0
set holds      {}
set added      {}
set collisions {}
set others     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    set name [$inst getName]
    set new [expr {![dict exists $known $name]}]
    if {[regexp $hold_pattern $name]} {
        if {!$new} {
            lappend collisions $name
        } elseif {![[[sta::find_instance $name] liberty_cell] is_buffer]} {
            lappend others "$name ([$master getName])"
        } else {
            dict set holds $name [list [$master getName] $area]
        }
    } elseif {$new} {
        regexp {^[A-Za-z_]*} $name prefix
        dict incr added [expr {[string first . $name] >= 0 || $prefix eq "" ? "(netlist names)" : $prefix}]
    }
}

# ------------------------------------------------------------------------------
# Cause of each buffer
# ------------------------------------------------------------------------------

# Buffers in series, with nothing else on the nets between them, carry the
# same paths, so each run is timed once, at the output of its first cell.
set head_of {}
proc run_head {name} {
    global head_of
    set inst [sta::find_instance $name]
    set walked {}
    while {![dict exists $head_of $inst]} {
        lappend walked $inst
        set input [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
        set net [$input net]
        set driver [expr {$net eq "NULL" || [llength [net_pins $net]] != 2 ? "" : [net_driver $net]}]
        if {$driver eq "" || [$driver is_top_level_port]
            || !([[[$driver instance] liberty_cell] is_buffer] || [[[$driver instance] liberty_cell] is_inverter])} {
            dict set head_of $inst [lindex [get_pins -of_objects $inst -filter "direction == output"] 0]
            break
        }
        set inst [$driver instance]
    }
    set head [dict get $head_of $inst]
    foreach step $walked {
        dict set head_of $step $head
    }
    return $head
}

proc clock_name {clock} {
    return [expr {$clock eq "" || $clock eq "NULL" ? "none" : [get_name $clock]}]
}

# The first cell above a register's clock pin that is not a buffer or an
# inverter (a clock gate, the clock mux or a port), and the root of its tree,
# found through clock gates as well
set clock_cells {}
proc clock_cell {pin through_gates} {
    global clock_cells
    set net [pin_net $pin]
    if {$net eq "NULL"} {
        return none
    }
    if {[dict exists $clock_cells $net $through_gates]} {
        return [dict get $clock_cells $net $through_gates]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
        set found none
    } elseif {[$driver is_top_level_port]} {
        set found [get_full_name $driver]
    } else {
        set inst [$driver instance]
        set cell [$inst liberty_cell]
        if {[$cell is_buffer] || [$cell is_inverter] || ($through_gates && [string match ICG* [$cell name]])} {
            set input [lindex [get_pins -of_objects $inst -filter "direction == input && is_clock"] 0]
            if {$input eq ""} {
                set input [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
            }
            set found [clock_cell $input $through_gates]
        } else {
            set found [get_full_name $inst]
        }
    }
    dict set clock_cells $net $through_gates $found
    return $found
}

proc register_clock_pin {pin} {
    return [lindex [get_pins -quiet -of_objects [$pin instance] -filter "is_clock"] 0]
}

proc port_edge {port} {
    global port_edges
    dict for {prefix edge} $port_edges {
        if {[string match $prefix* [get_full_name $port]]} {
            return $edge
        }
    }
    return ""
}

# The cause is read from the path of least hold slack through the buffer, in
# this order: a path to an SI pin or a scan_out port is a scan chain's, a path
# to or from a macro pin an SRAM pin's, a path between the lclk and cclk trees
# the clock divider's, a path from an input or to an output port its edge's.
# What is left runs from register to register on one tree, and is charged to
# the clock gates when the two clock pins hang below different gates.
proc path_cause {path} {
    global sram_masters clock_mux
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    if {[$end is_top_level_port]} {
        if {[string match scan_out* [get_full_name $end]]} {
            return scan
        }
    } elseif {[[$end liberty_port] name] eq "SI"} {
        return scan
    } elseif {[[[$end instance] liberty_cell] name] in $sram_masters} {
        return sram
    }
    if {![$start is_top_level_port] && [[[$start instance] liberty_cell] name] in $sram_masters} {
        return sram
    }

    # In shift the cclk registers take lclk through the mux, so the two trees
    # are told apart by their roots as well as by the clock names.
    set launch  [clock_name [get_property $path startpoint_clock]]
    set capture [clock_name [get_property $path endpoint_clock]]
    if {[lsort [list $launch $capture]] eq {cclk lclk}} {
        return lclk-cclk
    }
    if {![$start is_top_level_port] && ![$end is_top_level_port]} {
        set roots [lsort [list [clock_cell [register_clock_pin $start] 1] [clock_cell [register_clock_pin $end] 1]]]
        if {$roots eq [lsort [list lclk $clock_mux]]} {
            return lclk-cclk
        }
    }

    foreach {pin direction} [list $start in $end out] {
        if {[$pin is_top_level_port]} {
            set edge [port_edge $pin]
            return [expr {$edge eq "" ? "port [get_full_name $pin]" : "$edge-$direction"}]
        }
    }

    set launch_cell  [clock_cell [register_clock_pin $start] 0]
    set capture_cell [clock_cell [register_clock_pin $end] 0]
    return [expr {$launch_cell eq $capture_cell ? "one-subtree" : "gated-subtrees"}]
}

# Spare buffers of a run: the slack above the margin is shared among all hold
# buffers on the path in proportion to their delay, so that runs in series
# on one path do not each count the same slack.
proc spare_buffers {path names} {
    global spare_margin holds
    set arrivals {}
    foreach point [get_property $path points] {
        set pin [$point pin]
        dict set arrivals [get_full_name $pin] [sta::time_sta_ui [$point arrival]]
    }
    set own 0.0
    set all 0.0
    dict for {pin arrival} $arrivals {
        if {[regexp {^(.*)/Y$} $pin -> name] && [dict exists $holds $name] && [dict exists $arrivals $name/A]} {
            set delay [expr {$arrival - [dict get $arrivals $name/A]}]
            set all [expr {$all + $delay}]
            if {$name in $names} {
                set own [expr {$own + $delay}]
            }
        }
    }
    set excess [expr {[get_property $path slack] - $spare_margin}]
    if {$all <= 0 || $excess <= 0} {
        return [list $own 0]
    }
    set spare [expr {int([llength $names] * min(1.0, $excess / $all))}]
    return [list $own $spare]
}

set runs {}
dict for {name entry} $holds {
    dict lappend runs [run_head $name] $name
}

set attributed   {}
set untimed      {}
set unclassified {}
dict for {head names} $runs {
    set paths [find_timing_paths -through $head -path_delay min -sort_by_slack]
    if {![llength $paths]} {
        lappend untimed {*}$names
        foreach name $names {
            dict set attributed $name {untimed - - 0 0 0}
        }
        continue
    }
    set path [lindex $paths 0]
    set cause [path_cause $path]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    lassign [spare_buffers $path $names] delay spare
    if {$cause ni $causes} {
        lappend unclassified "$start -> $end ($cause)"
        set cause unclassified
    }
    foreach name $names {
        dict set attributed $name [list $cause $start $end $slack $delay [expr {[incr spare -1] >= 0}]]
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

dict set cause_names unclassified "unclassified"
foreach cause [concat $causes unclassified] {
    dict set totals $cause {0 0.0 0}
}
file mkdir [file dirname $list_file]
set handle [open $list_file w]
puts $handle "# hold buffers of $database at $corner in $mode: name, cell, area (um2), cause,"
puts $handle "# worst hold path through the run, its slack and the run's buffer delay (ps), spare"
foreach name [lsort -dictionary [dict keys $attributed]] {
    lassign [dict get $holds $name] master area
    lassign [dict get $attributed $name] cause start end slack delay spare
    lassign [dict get $totals $cause] count sum spares
    dict set totals $cause [list [incr count] [expr {$sum + $area}] [incr spares $spare]]
    puts $handle [format "%-14s %-22s %7.4f  %-14s %s -> %s %.1f %.1f %s" \
        $name $master $area $cause $start $end $slack $delay [expr {$spare ? "spare" : "-"}]]
}
close $handle

puts "Hold buffers at $corner in $mode"
puts "  database     $database"
puts "  reference    $reference"
puts "  parasitics   $parasitics"
puts "  clocks       [expr {$clock_tree_built ? "propagated" : "ideal, no clock tree in the database"}]"
puts "  list         $list_file"
puts ""
puts "Buffers are cells named hold<N> that the reference lacks. Each run of them in"
puts "series is charged to the path of least hold slack through it. Shares are of"
puts "the standard-cell area. Spare buffers are those that this path could lose at"
puts [format "this corner and mode and still keep %.0f ps of hold slack." $spare_margin]
puts [format "%-16s %8s %11s %7s %8s" cause buffers "area um2" share spare]
set hold_count 0
set hold_area  0.0
set spare_count 0
foreach cause [concat $causes unclassified] {
    lassign [dict get $totals $cause] count sum spares
    if {$cause eq "unclassified" && !$count} {
        continue
    }
    incr hold_count $count
    incr spare_count $spares
    set hold_area [expr {$hold_area + $sum}]
    puts [format "%-16s %8d %11.2f %6.2f%% %8d" [dict get $cause_names $cause] $count $sum [expr {100 * $sum / $cell_area}] $spares]
}
set share [expr {100 * $hold_area / $cell_area}]
puts [format "%-16s %8d %11.2f %6.2f%% %8d" total $hold_count $hold_area $share $spare_count]
puts [format "Standard cells: %d, %.2f um2, without fill, decap, taps and macros" $cell_count $cell_area]
puts "Timed paths: [dict size $runs], one for each run of buffers in series"
puts "Other cells added since the reference, by name: [lsort -stride 2 -index 0 $added]"
puts ""

if {[llength $collisions]} {
    fail "[llength $collisions] cells named like hold buffers are in the reference, first [lrange $collisions 0 4]"
}
if {[llength $others]} {
    fail "[llength $others] cells named like hold buffers are not buffers, first [lrange $others 0 4]"
}
if {[llength $untimed]} {
    fail "[llength $untimed] hold buffers lie on no timed path, first [lrange $untimed 0 4]"
}
if {[llength $unclassified]} {
    fail "[llength $unclassified] runs of hold buffers lie on paths of no known cause, first [lrange $unclassified 0 2]"
}
if {$hold_count == 0} {
    fail "no hold buffers: hold repair has not run on $database, or its cells are not named hold<N>"
} elseif {$share > $area_limit} {
    fail [format "hold buffers take %.2f%% of the standard-cell area, limit %.0f%%" $share $area_limit]
} else {
    pass [format "hold buffers take %.2f%% of the standard-cell area, limit %.0f%%" $share $area_limit]
}

verdict
