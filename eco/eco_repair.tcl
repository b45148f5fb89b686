# ==============================================================================
# eco_repair.tcl   Local timing repair of the ECO's new cells
# ==============================================================================

source flow/settings.tcl
source flow/settings_layout.tcl
set_thread_count $threads

set eco_dir $::env(ECO_FLOW)
set eco_mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set eco_input [dict get {func eco_placed shift eco_repaired_func} $eco_mode]
read_db $eco_dir/$eco_input.odb
set block [ord::get_db_block]

define_corners slow fast
foreach lib [concat $slow_libs $sram_libs] {
    read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $sram_libs] {
    read_liberty -corner fast $lib
}
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]

if {$mode eq "shift"} {
    set clock_gates [get_cells -filter "ref_name =~ ICG*" *]
    set_case_analysis 0 [get_pins -of_objects $clock_gates -filter "name == SE"]
}
set_false_path -hold -to [get_clocks s_cclk]

# Wires are estimated from placement everywhere. Only new cells and their
# nets may change: every start cell and net is held, the clock tree too.
estimate_parasitics -placement

set added {}
set handle [open $eco_dir/cells_added.txt r]
while {[gets $handle name] >= 0} {
    dict set added $name 1
}
close $handle

set new_nets {}
set touched  {}
foreach inst [$block getInsts] {
    if {[dict exists $added [string map {\\ {}} [$inst getName]]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set new_nets [$iterm getNet] 1
            }
        }
    } elseif {[[$inst getMaster] getType] eq "CORE" && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend touched $inst
    }
}
foreach net [$block getNets] {
    if {![dict exists $new_nets $net] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend touched $net
    }
}

# ------------------------------------------------------------------------------
# Paths through the change
# ------------------------------------------------------------------------------

proc report_change {label} {
    global added
    set endpoints {}
    foreach name [dict keys $added] {
        foreach pin [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} $name]] -filter "direction == input"] {
            lappend endpoints $pin
        }
    }
    foreach delay {max min} {
        set worst 1e30
        foreach pin $endpoints {
            set slack [get_property $pin slack_$delay]
            if {$slack ne "" && $slack < $worst} {
                set worst $slack
            }
        }
        puts [format "ECO repair %s: worst %s slack at new cell inputs %.1f ps" $label $delay $worst]
    }
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
}

report_change before

repair_design

# ------------------------------------------------------------------------------
# Hold
# ------------------------------------------------------------------------------

# repair_timing places hold buffers at the driver, which here is a held start
# cell, so each failing endpoint of the change gets a hold buffer of the
# flow's own kind just ahead of it, on its own net, round by round.
set endpoints {}
set chain_next {}
foreach name [dict keys $added] {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {[string match *SDFH* [[$inst getMaster] getName]]} {
        lappend endpoints [$inst getName]/SI
        set next [[$inst findITerm QN] getNet]
        foreach iterm [$next getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend chain_next [[$iterm getInst] getName]/SI
            }
        }
    }
}
set handle [open $eco_dir/registers_changed.txt r]
while {[gets $handle name] >= 0} {
    lappend endpoints [string map {[ \\[ ] \\]} $name]/D
}
close $handle
set endpoints [lsort -unique [concat $endpoints $chain_next]]

set hold_cell BUFx2_ASAP7_75t_R
set changed [open $eco_dir/nets_changed.txt a]
set hold_count 0
for {set round 0} {$round < 12} {incr round} {
    set failing {}
    foreach name $endpoints {
        set pin [get_pins $name]
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $hold_margin} {
            lappend failing $pin
        }
    }
    if {[llength $failing] == 0} {
        break
    }
    puts "ECO repair: round $round, [llength $failing] endpoints under the hold margin"
    foreach pin $failing {
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        set load [$iterm getInst]
        set held [$net isDoNotTouch]
        set load_held [$load isDoNotTouch]
        $net setDoNotTouch 0
        $load setDoNotTouch 0
        lassign [$iterm getAvgXY] found x y
        set dbu [$block getDbUnitsPerMicron]
        insert_buffer -buffer_cell $hold_cell -net [get_nets -of_objects $pin] -load_pins $pin \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name eco_hold_${eco_mode}_$hold_count -net_name eco_hold_net_${eco_mode}_$hold_count
        $net setDoNotTouch $held
        puts $changed [$net getName]
        puts $changed [[$iterm getNet] getName]
        $load setDoNotTouch $load_held
        incr hold_count
    }
    estimate_parasitics -placement
}
close $changed
puts "ECO repair: $hold_count hold buffers"

# Only the hold buffers move into place.
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_hold_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
check_placement -verbose
foreach inst $held {
    $inst setPlacementStatus PLACED
}
estimate_parasitics -placement
report_change after

foreach object $touched {
    $object setDoNotTouch 0
}
write_db $eco_dir/eco_repaired_$eco_mode.odb
