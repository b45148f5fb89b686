# ==============================================================================
# views.tcl   Abstract LEF or one corner's timing model
# ==============================================================================

source flow/settings.tcl
source flow/settings_layout.tcl
set_thread_count $threads

set view $::env(VIEW)
set views_dir $build_dir/views
file mkdir $views_dir

read_db $build_dir/final.odb

if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    exit
}

# ------------------------------------------------------------------------------
# Timing model of one corner
# ------------------------------------------------------------------------------

# One corner a session: with both loaded, the fast model took the slow
# clock-to-output.
foreach lib [concat [set ${view}_libs] $sram_libs] {
    read_liberty $lib
}
read_spef $build_dir/final.spef

# write_timing_model would count the port drivers into every arc, which the
# top-level timing adds again, so the constraints are read without them.
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]

# The model holds the tree's own latency, measured from the clock pins.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$view -cell_name $design $views_dir/${design}_$view.lib
