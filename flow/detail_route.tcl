# ==============================================================================
# detail_route.tcl   Detailed routing and extraction
# ==============================================================================

source flow/settings.tcl
source flow/settings_layout.tcl
set_thread_count $threads

read_db $build_dir/grouted.odb
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# ASAP7's technology LEF has no antenna rules, so no diodes are placed.
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 1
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
