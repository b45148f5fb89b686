# ==============================================================================
# route.tcl   Global routing, repair on its wires and detailed routing
# ==============================================================================

source flow/settings.tcl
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
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
estimate_parasitics -placement
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]

# With both corners in one session, the forwarded clock takes its slow source
# latency at the fast corner too, which shows hold misses at the south ports
# that one corner at a time does not. Their hold is judged by the reports,
# one corner a session, and not repaired here.
set_false_path -hold -to [get_clocks s_cclk]
set_false_path -hold -from [get_clocks s_cclk]

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# global_route stops on any overflow that its extra iterations leave.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
pin_access
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ------------------------------------------------------------------------------
# Repair on global wires
# ------------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_db $build_dir/grouted.odb

# Detailed routing starts only from timing close to met.
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack  [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup_slack < -$route_slack_limit || $hold_slack < -$route_slack_limit} {
    error [format "global route: setup %.1f ps, hold %.1f ps; detailed routing needs %.0f ps at worst" \
        $setup_slack $hold_slack -$route_slack_limit]
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# ASAP7's technology LEF has no antenna rules, so no diodes are placed.
detailed_route -output_drc $build_dir/reports/route_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
check_antennas

set violations 0
if {[file exists $build_dir/reports/route_drc.rpt]} {
    set handle [open $build_dir/reports/route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
puts "detailed route: $violations violations"
if {$violations} {
    write_db $build_dir/routed_violations.odb
    error "detailed route left $violations violations"
}
write_db $build_dir/routed.odb

# extract_parasitics drops the router's patches, so it comes after the
# database is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/routed.spef
