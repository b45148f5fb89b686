# ==============================================================================
# cts_shift_hold.tcl   Hold repair under the scan shift constraints
# ==============================================================================

source flow/settings.tcl
source flow/settings_layout.tcl
set_thread_count $threads

read_db $build_dir/cts_func.odb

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

# In shift the cclk registers take lclk through the clock mux, one divider
# earlier than in func, so paths from lclk registers into them lose hold that
# the functional repair did not see.
set ::env(MODE) shift
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
# Both corners share this session, so the forwarded clock takes its slow
# latency at the fast corner too, and the south outputs show hold misses that
# one corner at a time does not (run 009: 314 buffers for -87 ps). As in the
# functional repair, they are judged by the reports and not repaired.
set_false_path -hold -to [get_clocks s_cclk]
estimate_parasitics -placement
report_worst_slack -min -digits 1

repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $build_dir/cts.odb
