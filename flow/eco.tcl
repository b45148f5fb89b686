# ==============================================================================
# eco.tcl   Post-route Vt swaps on the extracted routed design
# ==============================================================================

source flow/settings.tcl
source flow/settings_layout.tcl
source flow/clock_tree.tcl
set_thread_count $threads

# The functional pass reads the routed design and the shift pass its result.
set eco_mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set eco_input [dict get {func routed shift eco_func} $eco_mode]
read_db $build_dir/$eco_input.odb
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

# With both corners in one session the forwarded clock takes its slow source
# latency at the fast corner too. Its hold is judged by the reports.
set_false_path -hold -to [get_clocks s_cclk]

# A Vt swap keeps every wire, so the routed extraction stays valid.
read_spef -corner slow $build_dir/routed.spef
read_spef -corner fast $build_dir/routed.spef

# ------------------------------------------------------------------------------
# Vt flavours
# ------------------------------------------------------------------------------

# The flavours of a cell share one layout and differ only in the implant
# layers, so a swap needs no new routing. Slowest first.
set vt_ladder {R L SL}
set eco_setup_margin 5
set eco_hold_margin  5
set eco_slew_rounds  3
set eco_timing_rounds 20
set eco_path_count   200

# Neighbour of a master on the ladder, or nothing at either end
proc vt_twin {master step} {
    global vt_ladder
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base vt]} {
        return ""
    }
    set index [expr {[lsearch $vt_ladder $vt] + $step}]
    if {$index < 0 || $index >= [llength $vt_ladder]} {
        return ""
    }
    return $base[lindex $vt_ladder $index]
}

# Worst slack at a cell's outputs (ps), max for setup and min for hold
proc output_slack {inst delay} {
    set worst 1e30
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set slack [get_property $pin slack_$delay]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# SLVT cells are counted once and then kept up to date by each swap.
set core_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
        incr core_cells
        if {[string match *_SL [$master getName]]} {
            incr slvt_cells
        }
    }
}

proc slvt_share {} {
    global core_cells slvt_cells
    return [expr {100.0 * $slvt_cells / $core_cells}]
}

proc swap_vt {inst master} {
    global slvt_cells
    set old [get_property $inst ref_name]
    replace_cell $inst $master
    incr slvt_cells [expr {[string match *_SL $master] - [string match *_SL $old]}]
}

# Flops, clock gates and the lockup latches of the scan chains
proc is_register {inst} {
    return [regexp {^(SDF|DFF|ICG|DLL|DHL)} [get_property $inst ref_name]]
}

# Cells on a path from its launch pin to its endpoint, clock network left out
proc path_cells {path_end} {
    set start [get_full_name [[[$path_end path] start_path] pin]]
    set cells {}
    foreach pin [[$path_end path] pins] {
        if {[get_property $pin direction] eq "output" && [get_cells -quiet -of_objects $pin] ne ""} {
            lappend cells [get_cells -of_objects $pin]
        }
        if {[get_full_name $pin] eq $start} {
            break
        }
    }
    return $cells
}

# In shift only cells that feed nothing but scan inputs are slowed, since
# functional timing is not loaded in that pass.
proc feeds_scan_only {inst {depth 0}} {
    if {$depth > 8} {
        return 0
    }
    foreach out [get_pins -of_objects $inst -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $out]
        if {$net eq ""} {
            continue
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set load_inst [get_cells -of_objects $load]
            if {[get_property $load lib_pin_name] in {SI}} {
                continue
            }
            if {![feeds_scan_only $load_inst [expr {$depth + 1}]]} {
                return 0
            }
        }
        if {[llength [get_ports -quiet -of_objects $net]]} {
            return 0
        }
    }
    return 1
}

# Summary line of a step
proc report_state {title} {
    global eco_mode
    # A path object lives only until the next search, so its slack is read
    # at once.
    set setup [[lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
    set hold  [[lindex [find_timing_paths -path_delay min -sort_by_slack] 0] slack]
    set tns 0.0
    foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set tns [expr {$tns + [$end slack]}]
    }
    set line [format "eco %s %s: setup %.1f ps, TNS %.1f ps, hold %.1f ps" $eco_mode $title \
        [sta::time_sta_ui $setup] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
    foreach corner {slow fast} {
        append line ", slew $corner [llength [slew_violators $corner]]"
    }
    puts $line
}

# Pins over their slew limit at one corner
proc slew_violators {corner} {
    utl::redirectStringBegin
    report_check_types -max_slew -corner $corner -violators
    set text [utl::redirectStringEnd]
    return [regexp -all -inline -line {^\S+(?=\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\))} $text]
}

report_state "before"
set swaps 0
set slvt_limit $synth_max_slvt_pct

# ------------------------------------------------------------------------------
# Clock skew
# ------------------------------------------------------------------------------

# Registers of a clock gate or leaf buffer, macros left out
proc unit_registers {network kind iterm} {
    set output [[$iterm getInst] findITerm [expr {$kind eq "gate" ? "GCLK" : "Y"}]]
    if {[$output getNet] eq "NULL" || ![dict exists $network [[$output getNet] getName]]} {
        return {}
    }
    set registers {}
    foreach sink [clock_sinks_below $network [[$output getNet] getName]] {
        if {![[[$sink getInst] getMaster] isBlock]} {
            lappend registers $sink
        }
    }
    return $registers
}

proc mean_arrival {iterms} {
    return [expr {[tcl::mathop::+ {*}[lmap iterm $iterms {iterm_arrival $iterm}]] / [llength $iterms]}]
}

# Worst setup slack at the registers' outputs and hold slack at their inputs
proc register_slacks {iterms} {
    set setup 1e30
    set hold  1e30
    foreach iterm $iterms {
        set cell [get_cells [string map {\\ {}} [[$iterm getInst] getName]]]
        foreach pin [get_pins -of_objects $cell] {
            set direction [get_property $pin direction]
            set delay [expr {$direction eq "output" ? "max" : "min"}]
            if {$direction eq "input" && [llength [get_property $pin clocks]]} {
                continue
            }
            set slack [get_property $pin slack_$delay]
            if {$slack eq ""} {
                continue
            }
            if {$delay eq "max"} {
                set setup [expr {min($setup, $slack)}]
            } else {
                set hold [expr {min($hold, $slack)}]
            }
        }
    }
    return [list $setup $hold]
}

# The trees were balanced on global-route wires. On the routed extraction a
# clock gate or leaf buffer whose registers arrive more than
# eco_clock_tolerance from their clock's mean takes the next Vt flavour
# towards it, which needs no new wire. A swap is kept when it brings its
# registers closer to the mean, the clock's skew does not widen, and setup
# at their outputs and hold at their inputs keep the margins (or what they had).
# A second round lets a unit take a second step. On run 014's routed design
# one round took lclk's skew from 124.3 to 117.6 ps with 20 swaps, about 5 ps
# a step, with setup and hold unchanged.
set eco_clock_tolerance 15
set eco_clock_rounds    2
set network [clock_network]
for {set round 0} {$round < $eco_clock_rounds && $eco_mode eq "func"} {incr round} {
    set means {}
    dict for {clock pins} [clock_sink_arrivals] {
        dict set means $clock [lindex [arrival_spread [dict values $pins]] 2]
    }
    set skews [clock_skews]
    set candidates {}
    foreach unit [clock_units $network {gate leaf}] {
        lassign $unit kind iterm net clock
        set registers [unit_registers $network $kind $iterm]
        if {![llength $registers]} {
            continue
        }
        set offset [expr {[mean_arrival $registers] - [dict get $means $clock]}]
        if {abs($offset) > $eco_clock_tolerance} {
            lappend candidates [list $kind $iterm $clock $offset $registers]
        }
    }
    set clock_swaps 0
    foreach candidate [lsort -real -decreasing -index 3 [lmap c $candidates {lreplace $c 3 3 [expr {abs([lindex $c 3])}]}]] {
        lassign $candidate kind iterm clock distance registers
        set offset [expr {[mean_arrival $registers] - [dict get $means $clock]}]
        set cell   [get_cells [string map {\\ {}} [[$iterm getInst] getName]]]
        set master [get_property $cell ref_name]
        set twin   [vt_twin $master [expr {$offset < 0 ? -1 : 1}]]
        if {$twin eq "" || ([string match *_SL $twin] && [slvt_share] >= $slvt_limit)} {
            continue
        }
        lassign [register_slacks $registers] setup_before hold_before
        swap_vt $cell $twin
        set moved [expr {[mean_arrival $registers] - [dict get $means $clock]}]
        lassign [register_slacks $registers] setup_after hold_after
        set skew [dict get [clock_skews] $clock]
        if {abs($moved) < abs($offset) && $skew <= [dict get $skews $clock] &&
            $setup_after >= min($setup_before, $eco_setup_margin) &&
            $hold_after >= min($hold_before, $eco_hold_margin)} {
            dict set skews $clock $skew
            incr clock_swaps
            puts [format "eco clock %-5s %-60s %s to %s, %6.1f -> %6.1f ps from the mean, skew %5.1f ps" \
                $clock [get_full_name $cell] $master $twin $offset $moved $skew]
        } else {
            swap_vt $cell $master
        }
    }
    incr swaps $clock_swaps
    report_clock_arrivals
    report_state "after clock round [expr {$round + 1}]"
    if {!$clock_swaps} {
        break
    }
}

# ------------------------------------------------------------------------------
# Slew
# ------------------------------------------------------------------------------

# The driver of each net over the limit takes a faster flavour. A swap that
# does not lower the slew at the load, or leaves the driver short of hold, is
# taken back.
if {$eco_mode eq "func"} {
    for {set round 0} {$round < $eco_slew_rounds} {incr round} {
        set drivers {}
        foreach corner {slow fast} {
            foreach name [slew_violators $corner] {
                set pin [get_pins -quiet $name]
                if {$pin eq "" || [get_property $pin direction] ne "input"} {
                    continue
                }
                set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
                if {$driver ne ""} {
                    dict set drivers [get_full_name [get_cells -of_objects $driver]] $name
                }
            }
        }
        set changed 0
        dict for {inst_name load} $drivers {
            set inst [get_cells $inst_name]
            set master [get_property $inst ref_name]
            set faster [vt_twin $master 1]
            if {$faster eq "" || [slvt_share] >= $slvt_limit} {
                continue
            }
            set before [get_property [get_pins $load] slew_max]
            swap_vt $inst $faster
            if {[get_property [get_pins $load] slew_max] < $before && [output_slack $inst min] >= 0} {
                incr changed
            } else {
                swap_vt $inst $master
            }
        }
        incr swaps $changed
        if {!$changed} {
            break
        }
    }
    report_state "after slew"
}

# ------------------------------------------------------------------------------
# Setup
# ------------------------------------------------------------------------------

# Cells on failing paths step to a faster flavour while their own hold slack
# stays above the margin. Shift has no setup to gain, and a faster cell there
# could cost functional hold that the pass does not see.
if {$eco_mode eq "func"} {
    for {set round 0} {$round < $eco_timing_rounds} {incr round} {
        set ends [find_timing_paths -path_delay max -group_path_count $eco_path_count \
            -endpoint_path_count 1 -slack_max $eco_setup_margin]
        set cells {}
        foreach end $ends {
            foreach inst [path_cells $end] {
                dict set cells [get_full_name $inst] 1
            }
        }
        set changed 0
        foreach inst_name [dict keys $cells] {
            set inst [get_cells $inst_name]
            set master [get_property $inst ref_name]
            set faster [vt_twin $master 1]
            if {$faster eq "" || ([string match *_SL $faster] && [slvt_share] >= $slvt_limit)} {
                continue
            }
            set setup_before [output_slack $inst max]
            set hold_before [output_slack $inst min]
            swap_vt $inst $faster
            set hold_after [output_slack $inst min]
            if {[output_slack $inst max] > $setup_before &&
                $hold_after >= min($hold_before, $eco_hold_margin)} {
                incr changed
            } else {
                swap_vt $inst $master
            }
        }
        incr swaps $changed
        if {!$changed} {
            break
        }
    }
    report_state "after setup"
}

# ------------------------------------------------------------------------------
# Hold
# ------------------------------------------------------------------------------

# Cells on failing hold paths step to a slower flavour while their own setup
# slack stays above the margin.
for {set round 0} {$round < $eco_timing_rounds} {incr round} {
    set ends [find_timing_paths -path_delay min -group_path_count $eco_path_count \
        -endpoint_path_count 1 -slack_max $eco_hold_margin]
    set paths {}
    foreach end $ends {
        lappend paths [get_full_name [$end pin]] [lmap inst [path_cells $end] {get_full_name $inst}]
    }
    set changed 0
    foreach {endpoint_name inst_names} $paths {
        set endpoint [get_pins -quiet $endpoint_name]
        if {$endpoint eq ""} {
            continue
        }
        foreach inst_name $inst_names {
            set inst [get_cells $inst_name]
            if {[get_property $endpoint slack_min] >= $eco_hold_margin} {
                break
            }
            set master [get_property $inst ref_name]
            set slower [vt_twin $master -1]
            if {$slower eq "" || [is_register $inst]} {
                continue
            }
            if {$eco_mode eq "shift" && ![feeds_scan_only $inst]} {
                continue
            }
            set hold_before [get_property $endpoint slack_min]
            swap_vt $inst $slower
            if {[output_slack $inst max] >= $eco_setup_margin &&
                [get_property $endpoint slack_min] > $hold_before} {
                incr changed
            } else {
                swap_vt $inst $master
            }
        }
    }
    incr swaps $changed
    if {!$changed} {
        break
    }
}
report_state "after hold"
puts [format "eco %s: %d Vt swaps, SLVT %.2f %% of cells" $eco_mode $swaps [slvt_share]]

# ------------------------------------------------------------------------------
# Checks and outputs
# ------------------------------------------------------------------------------

# Every signal net with more than one pin still carries its wire.
set open_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        lappend open_nets [$net getName]
    }
}
if {[llength $open_nets]} {
    error "[llength $open_nets] nets have no wire: [lrange $open_nets 0 9]"
}

if {$eco_mode eq "func"} {
    write_db $build_dir/eco_func.odb
} else {
    write_db $build_dir/eco.odb

    # extract_parasitics drops the router's patches, so it comes after the
    # database is written.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $build_dir/eco.spef
}
