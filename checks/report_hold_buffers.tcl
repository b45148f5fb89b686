# ==============================================================================
# report_hold_buffers.tcl   Hold-buffer area by cause on the routed design
# ==============================================================================

# Mission mode times the scan paths as well, since the SI checks of the kit's
# scan flops do not depend on scan_en.
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "FF"}]
set mode   func
set check_title "REPORT HOLD BUFFERS"

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

set area_limit   10.0
set hold_pattern {^hold[0-9]+$}
set causes       {lclk-cclk sram scan other untimed}
set cause_names  {lclk-cclk "lclk and cclk" sram "SRAM pins" scan "scan chains" other "other" untimed "no timed path"}

source checks/timing_session.tcl

set reference [expr {[info exists ::env(CHECK_REFERENCE_DB)] ? $::env(CHECK_REFERENCE_DB) : "$build_dir/placed.odb"}]
set list_file [expr {[info exists ::env(CHECK_HOLD_LIST)] ? $::env(CHECK_HOLD_LIST) : "build/checks-timing/hold_buffers.txt"}]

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

# The cause is read from the path of least hold slack through the buffer: a
# path to an SI pin or a scan_out port is a scan chain, a path to a macro pin
# an SRAM pin, a path between lclk and cclk either way the clock divider's.
proc path_cause {path} {
    global sram_masters
    set end [get_property $path endpoint]
    set launch  [clock_name [get_property $path startpoint_clock]]
    set capture [clock_name [get_property $path endpoint_clock]]
    if {[$end is_top_level_port]} {
        if {[string match scan_out* [get_full_name $end]]} {
            return scan
        }
    } elseif {[[$end liberty_port] name] eq "SI"} {
        return scan
    } elseif {[[[$end instance] liberty_cell] name] in $sram_masters} {
        return sram
    }
    if {[lsort [list $launch $capture]] eq {cclk lclk}} {
        return lclk-cclk
    }
    return other
}

set runs {}
dict for {name entry} $holds {
    dict lappend runs [run_head $name] $name
}

set attributed {}
set untimed    {}
dict for {head names} $runs {
    set paths [find_timing_paths -through $head -path_delay min -sort_by_slack]
    if {![llength $paths]} {
        lappend untimed {*}$names
        foreach name $names {
            dict set attributed $name {untimed - - 0}
        }
        continue
    }
    set path [lindex $paths 0]
    set cause [path_cause $path]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    foreach name $names {
        dict set attributed $name [list $cause $start $end $slack]
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

foreach cause $causes {
    dict set totals $cause {0 0.0}
}
file mkdir [file dirname $list_file]
set handle [open $list_file w]
puts $handle "# hold buffers of $database at $corner in $mode: name, cell, area (um2), cause, worst hold path through it and its slack (ps)"
foreach name [lsort -dictionary [dict keys $attributed]] {
    lassign [dict get $holds $name] master area
    lassign [dict get $attributed $name] cause start end slack
    lassign [dict get $totals $cause] count sum
    dict set totals $cause [list [incr count] [expr {$sum + $area}]]
    puts $handle [format "%-14s %-22s %7.4f  %-9s %s -> %s %.1f" $name $master $area $cause $start $end $slack]
}
close $handle

puts "Hold buffers at $corner in $mode"
puts "  database     $database"
puts "  reference    $reference"
puts "  parasitics   $parasitics"
puts "  clocks       [expr {$clock_tree_built ? "propagated" : "ideal, no clock tree in the database"}]"
puts "  list         $list_file"
puts ""
puts "Buffers are cells named hold<N> that the reference lacks. Each is charged to the"
puts "path of least hold slack through it. Shares are of the standard-cell area."
puts [format "%-16s %8s %11s %7s" cause buffers "area um2" share]
set hold_count 0
set hold_area  0.0
foreach cause $causes {
    lassign [dict get $totals $cause] count sum
    incr hold_count $count
    set hold_area [expr {$hold_area + $sum}]
    puts [format "%-16s %8d %11.2f %6.2f%%" [dict get $cause_names $cause] $count $sum [expr {100 * $sum / $cell_area}]]
}
set share [expr {100 * $hold_area / $cell_area}]
puts [format "%-16s %8d %11.2f %6.2f%%" total $hold_count $hold_area $share]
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
if {$hold_count == 0} {
    fail "no hold buffers: hold repair has not run on $database, or its cells are not named hold<N>"
} elseif {$share > $area_limit} {
    fail [format "hold buffers take %.2f%% of the standard-cell area, limit %.0f%%" $share $area_limit]
} else {
    pass [format "hold buffers take %.2f%% of the standard-cell area, limit %.0f%%" $share $area_limit]
}

verdict
