# ==============================================================================
# scan_repair.tcl   Slew and shift hold of the reordered chains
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
set ::env(MODE) shift
set ::clock_tree_built 1
source flow/constraints.tcl
source $platform_dir/setRC.tcl
set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

# Both corners share this session, so the forwarded clock takes its slow
# latency at the fast corner too, and the south outputs show hold misses that
# one corner at a time does not (run 009: 314 buffers for -87 ps). As in the
# functional repair, they are judged by the reports and not repaired.
set_false_path -hold -to [get_clocks s_cclk]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The reorder took away the buffers that placement gave the long scan links
# and port wires, and its new links between clusters are longer.
report_check_types -max_slew -max_capacitance
repair_design
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_check_types -max_slew -max_capacitance
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set pins [get_pins -hierarchical */SI]
lappend pins {*}[get_pins -quiet scan_lockup_*/D]
set worst 1e9
set misses 0
foreach pin $pins {
    set slack [get_property $pin slack_min]
    set worst [expr {min($worst, $slack)}]
    if {$slack < $hold_margin} {
        incr misses
    }
}
puts [format "scan repair: worst shift hold %.1f ps at %d scan inputs, %d below %d ps" \
    $worst [llength $pins] $misses $hold_margin]

write_db $build_dir/cts_func.odb
