# ==============================================================================
# report.tcl   Timing, clock and area report of one stage
# ==============================================================================

source flow/settings.tcl
source flow/settings_layout.tcl
source flow/clock_tree.tcl
set_thread_count $threads

set stage  $::env(STAGE)
set corner $::env(CORNER)

read_db $build_dir/$stage.odb
set block [ord::get_db_block]
foreach lib [concat [set ${corner}_libs] $sram_libs] {
    read_liberty $lib
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Estimates up to global routing, extracted wires once routed
switch $stage {
    cts     { estimate_parasitics -placement }
    grouted { estimate_parasitics -global_routing }
    default { read_spef $build_dir/$stage.spef }
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]

set report $build_dir/reports/${stage}_${mode}_$corner.txt
set handle [open $report w]
proc line {text} {
    global handle
    puts $text
    puts $handle $text
}
line "$design  stage $stage  mode $mode  corner $corner"

# ------------------------------------------------------------------------------
# Slack by clock
# ------------------------------------------------------------------------------

line ""
line [format "%-8s %-6s %10s %12s %8s" clock check "WNS (ps)" "TNS (ps)" failing]
set worst_slacks {}
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
foreach clock $clocks {
    foreach {check delay} {setup max hold min} {
        # A path object lives only until the next search, so the worst slack
        # is read at once.
        set worst [find_timing_paths -to [get_clocks $clock] -path_delay $delay -sort_by_slack]
        if {![llength $worst]} {
            continue
        }
        set wns [[lindex $worst 0] slack]
        set ends [find_timing_paths -to [get_clocks $clock] -path_delay $delay \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
        set tns 0.0
        foreach end $ends {
            set tns [expr {$tns + [$end slack]}]
        }
        line [format "%-8s %-6s %10.1f %12.1f %8d" $clock $check \
            [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] [llength $ends]]
        dict lappend worst_slacks $check [sta::time_sta_ui $wns]
    }
}
foreach check {setup hold} {
    line [format "%-8s %-6s %10.1f" all $check [tcl::mathfunc::min {*}[dict get $worst_slacks $check]]]
}

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

line ""
# Sinks include the register files' clock pins.
line [format "%-8s %6s %10s %10s %10s %10s %10s  %s" clock sinks "min (ps)" "mean (ps)" \
    "max (ps)" "skew (ps)" "slew (ps)" "worst slew at"]
set slews [clock_tree_slews]
dict for {clock pins} [clock_sink_arrivals 1] {
    lassign [arrival_spread [dict values $pins]] count earliest mean latest
    lassign [dict get $slews $clock] slew where
    line [format "%-8s %6d %10.1f %10.1f %10.1f %10.1f %10.1f  %s" $clock $count \
        $earliest $mean $latest [expr {$latest - $earliest}] $slew $where]
}

# Register files apart, as they sit on their own branch
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach pin {rclk wclk} {
            lappend sram_pins [string map {\\ {}} [$inst getName]]/$pin
        }
    }
}
foreach pin {rclk wclk} {
    set times [lmap name [lsearch -all -inline $sram_pins */$pin] {get_property [get_pins $name] arrival_max_rise}]
    lassign [arrival_spread $times] count earliest mean latest
    line [format "%-8s %6d %10.1f %10.1f %10.1f %10.1f" $pin $count $earliest $mean $latest [expr {$latest - $earliest}]]
}

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

# Hold buffers carry the name that repair_timing gives them. Taps and fill
# are left out of the standard-cell figures.
set cell_area 0.0
set hold_area 0.0
set cells     0
set holds     0
set slvt      0
set dbu       [$block getDefUnits]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match hold* [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr holds
    }
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
line ""
line [format "standard cells    %8d   %10.1f um2" $cells $cell_area]
line [format "hold buffers      %8d   %10.1f um2   %5.2f %% of cell area" $holds $hold_area \
    [expr {100.0 * $hold_area / $cell_area}]]
line [format "SLVT cells        %8d   %10.2f %% of cells" $slvt [expr {100.0 * $slvt / $cells}]]

# ------------------------------------------------------------------------------
# Electrical
# ------------------------------------------------------------------------------

line ""
foreach check {max_slew max_capacitance max_fanout} {
    utl::redirectStringBegin
    report_check_types -$check -violators
    set text [utl::redirectStringEnd]
    line [format "%-16s violations %6d" $check [regexp -all {VIOLATED} $text]]
}
close $handle

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------

foreach clock $clocks {
    report_checks -to [get_clocks $clock] -path_delay max -fields {fanout capacitance slew} \
        -digits 1 >> $report
    report_checks -to [get_clocks $clock] -path_delay min -fields {fanout capacitance slew} \
        -digits 1 >> $report
}
report_checks -path_delay max -group_path_count 20 -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 20 -format end -digits 1 >> $report
