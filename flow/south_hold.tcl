# ==============================================================================
# south_hold.tcl   Hold repair of the south outputs with the fast corner alone
# ==============================================================================

# The south outputs are timed against s_cclk, the forwarded clock at its own
# pin. With both corners in one session the forwarded clock takes its slow
# source latency at the fast corner too, so the both-corner repairs leave
# these outputs out (set_false_path -hold -to s_cclk). This session loads the
# fast corner alone, as sign-off times it, and repairs hold to s_cclk only,
# in the mode given by MODE. Hold to every other clock stays with the
# both-corner repairs. The outputs have over 700 ps of setup slack at SS
# (run 014), which the buffers here cannot use up.

source flow/settings.tcl
source flow/settings_layout.tcl
set_thread_count $threads

read_db $build_dir/cts.odb
foreach lib [concat $fast_libs $sram_libs] {
    read_liberty $lib
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance
set_dont_use $dont_use_cells

set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
set others [lsearch -all -inline -not -exact [lmap clock [all_clocks] {get_name $clock}] s_cclk]
set_false_path -hold -to [get_clocks $others]
estimate_parasitics -placement

proc south_hold_slack {} {
    set paths [find_timing_paths -path_delay min -to [get_clocks s_cclk] -sort_by_slack]
    if {![llength $paths]} {
        error "south hold: no hold path to s_cclk in $::mode"
    }
    return [sta::time_sta_ui [[lindex $paths 0] slack]]
}
puts [format "south hold %s before: %.1f ps" $mode [south_hold_slack]]

# Routed wires move these paths by a few picoseconds (run 014 missed by
# 3.4 ps with no repair), so the margin is wider than the flow's own.
repair_timing -hold -hold_margin $south_hold_margin -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts [format "south hold %s after: %.1f ps" $mode [south_hold_slack]]
report_worst_slack -max -digits 1

write_db $build_dir/cts.odb
