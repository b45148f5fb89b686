# ==============================================================================
# global_route.tcl   Global routing and repair on its wires
# ==============================================================================

source flow/settings.tcl
source flow/settings_layout.tcl
source flow/clock_tree.tcl
set_thread_count $threads

read_db $build_dir/cts.odb
set block [ord::get_db_block]
define_corners slow fast
foreach lib [concat $slow_libs $sram_libs] {
    read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $sram_libs] {
    read_liberty -corner fast $lib
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance
set_dont_use $dont_use_cells
estimate_parasitics -placement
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

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# global_route stops on any overflow that its extra iterations leave. The
# router applies the clock layers only to clock nets that drive no register.
# Leaf clock nets take the signal layers, mostly M2 and M3, and the clock
# wire RC of the tree allows for that.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
pin_access
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ------------------------------------------------------------------------------
# Clock balance on global wires
# ------------------------------------------------------------------------------

# The tree was balanced on placement estimates. Its units move again on the
# global router's parasitics, and each round reroutes the nets it touched.
report_clock_arrivals 1
global_route -start_incremental
place_clock_leaves
place_clock_port_buffer s_cclk
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_clock_arrivals 1

# On the rerouted wires, a move whose new net is over the slew target goes
# back. A round whose remaining moves still widen a clock's skew is then
# undone for that clock, as a moved load also delays the other sinks of its
# new net.
foreach kinds {gate {leaf group register} {leaf group register}} {
    set skews [clock_skews]
    set clock_balance_moves {}
    global_route -start_incremental
    balance_clock_units $kinds 0
    global_route -end_incremental
    estimate_parasitics -global_routing
    report_clock_arrivals
    global_route -start_incremental
    if {[undo_missed_balance]} {
        global_route -end_incremental
        estimate_parasitics -global_routing
        report_clock_arrivals
        global_route -start_incremental
    }
    undo_worse_balance $skews [clock_skews]
    remove_idle_clock_buffers [clock_network]
    global_route -end_incremental
    estimate_parasitics -global_routing
    report_clock_arrivals
}
global_route -start_incremental
set slew_changes [concat [upsize_slow_clock_drivers] [split_slow_clock_leaves] [repeat_slow_clock_wires]]
detailed_placement
global_route -end_incremental

# After hand edits inside an incremental route the resizer stops on
# EST-0104 (inconsistent parasitics state). A placement estimate ahead of the
# global-route one clears it.
estimate_parasitics -placement
estimate_parasitics -global_routing
global_route -start_incremental
if {[undo_slow_clock_changes $slew_changes]} {
    detailed_placement
}
global_route -end_incremental
estimate_parasitics -placement
estimate_parasitics -global_routing
report_clock_arrivals 1

# The divider and the clock mux hang on a net of the lclk tree, which the
# clock network takes as the root of cclk, so the steps above do not see
# their clock pins. Once those steps are settled, a repeater halfway to them
# takes them over where they are over the wire target (run 024: 59.3 ps at
# the divider on global wires, after an undone repeater on the same net).
global_route -start_incremental
set generator_changes {}
lassign [clock_generators] mux_name divider_name
set generator_net [[[$block findInst $divider_name] findITerm CLK] getNet]
set generator_inst [net_driver $generator_net]
set generator_driver [string map {\\ {}} [$generator_inst getName]]
set generator_pins {}
foreach iterm [$generator_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] in [list $mux_name $divider_name]} {
        lappend generator_pins $iterm
    }
}
set generator_slew [tcl::mathfunc::max {*}[lmap iterm $generator_pins {get_property [get_pins [iterm_name $iterm]] slew_max}]]
if {$generator_slew > $clock_wire_slew_target && [string match BUF* [[$generator_inst getMaster] getName]] &&
    [get_property [get_pins $generator_driver/Y] slew_max] <= $clock_wire_slew_share * $clock_wire_slew_target} {
    set repeater ${generator_driver}_generator
    make_instance $repeater $clock_repeater
    set repeater_net [make_net $repeater]
    connect_pin [get_nets -of_objects [get_pins $generator_driver/Y]] [get_pins $repeater/A]
    connect_pin $repeater_net [get_pins $repeater/Y]
    foreach iterm $generator_pins {
        set pin [get_pins [iterm_name $iterm]]
        disconnect_pin [get_nets -of_objects $pin] $pin
        connect_pin $repeater_net $pin
    }
    lassign [iterm_point [lindex $generator_pins 0]] load_x load_y
    lassign [iterm_point [$generator_inst findITerm Y]] driver_x driver_y
    set db_inst [$block findInst $repeater]
    set box [$db_inst getBBox]
    $db_inst setLocation [expr {round(($driver_x + $load_x) / 2 - [$box getDX] / 2)}] \
        [expr {round(($driver_y + $load_y) / 2 - [$box getDY] / 2)}]
    $db_inst setPlacementStatus PLACED
    lappend generator_changes [list repeat $generator_driver $repeater $generator_slew]
    puts [format "repeat %-50s %5.1f ps at the divider and mux, to %s" $generator_driver $generator_slew $repeater]
}
detailed_placement
global_route -end_incremental
estimate_parasitics -placement
estimate_parasitics -global_routing
global_route -start_incremental
if {[undo_slow_clock_changes $generator_changes]} {
    detailed_placement
}
global_route -end_incremental
estimate_parasitics -placement
estimate_parasitics -global_routing
report_clock_arrivals 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ------------------------------------------------------------------------------
# Repair on global wires
# ------------------------------------------------------------------------------

# Routed wires come out more resistive than their global estimate, so long
# nets are repaired to within a margin of Liberty's slew and capacitance
# limits, and the longest get repeaters.
repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair.rpt

# The hold buffers and the nets rerouted around them take back some of the
# setup repair (run 016: +1.3 ps after the setup repair, -8.5 ps after hold
# repair and legalization, at the enables of the clock gate clones), so
# setup is repaired once more on the new wires. This pass removes no buffer,
# so that the hold buffers stay, but its sizing takes hold back in places
# (run 017: -10.9 ps), so hold is repaired last, within the setup slack.
# The timing repair keeps slews only within Liberty's limit, and its buffer
# removal left 8 nets over the margin (trial of run 024: up to 248.6 ps at
# SS), so the margin repair runs again first.
estimate_parasitics -global_routing
repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin
report_worst_slack -max -digits 1
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair.rpt

# The second timing pass and its reroute left 30 nets over the margin in
# run 024, up to 372.6 ps at SS on a 110 um wire from a BUFx3, so the margin
# repair closes the stage, twice, each time on the rerouted wires.
foreach round {1 2} {
    estimate_parasitics -global_routing
    repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair.rpt
}

# The global router's estimate is kept for the clock and timing checks
estimate_parasitics -global_routing -spef_file $build_dir/grouted.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Detailed routing starts only from timing close to met.
proc worst_slack {delay} {
    set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
    return [sta::time_sta_ui [$path slack]]
}
set setup_slack [worst_slack max]
set hold_slack  [worst_slack min]
if {$setup_slack < -$route_slack_limit || $hold_slack < -$route_slack_limit} {
    write_db $build_dir/grouted_slow.odb
    error [format "global route: setup %.1f ps, hold %.1f ps; detailed routing needs %.0f ps at worst" \
        $setup_slack $hold_slack -$route_slack_limit]
}
write_db $build_dir/grouted.odb
