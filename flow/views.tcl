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
set corner [dict get {slow SS typical TT fast FF} $view]
suppress_message STA 1212
foreach lib [concat [corner_libs $corner] $sram_libs] {
    read_liberty $lib
}

# The kit's extraction rules have one corner, so one SPEF serves all three.
read_spef $build_dir/final.spef

# write_timing_model would count the port drivers into every arc, which the
# top-level timing adds again, so the constraints are read without them.
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Clock arrivals at the registers
# ------------------------------------------------------------------------------

set arrivals {}
foreach clock {fclk lclk cclk} {
    lassign [::clock_arrival::measure $clock] name registers means
    set times [lmap {pin corners} $registers {sta::time_sta_ui [lindex $corners 1]}]
    lappend arrivals [format "%-5s %6d registers  min %6.1f  mean %6.1f  max %6.1f ps" $clock [llength $times] \
        [tcl::mathfunc::min {*}$times] [sta::time_sta_ui [lindex $means 1]] [tcl::mathfunc::max {*}$times]]
}
puts "Clock arrival at the register clock pins, $corner, func, macros excluded"
puts [join $arrivals "\n"]

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------

# The model holds the tree's own latency, measured from the clock pins.
set_clock_latency -source 0 [all_clocks]
set model $views_dir/${design}_$view.lib
write_timing_model -library_name ${design}_$view -cell_name $design $model

set handle [open $model]
set body [read $handle]
close $handle
set handle [open $model w]
puts $handle "/*"
puts $handle " * $design at $corner, func mode, from the routed layout and its one SPEF."
puts $handle " * The register files have a typical Liberty view only, read at every corner"
puts $handle " * under a 10% derate, so every arc through their pins is an estimate."
puts $handle " * The model takes only clocks defined on input pins. The south port and"
puts $handle " * scan_in/scan_out\[31:30\], timed against cclk or s_cclk, carry no arcs, and"
puts $handle " * the arcs of s_cclk refer to itself. They must be timed flat, from the"
puts $handle " * netlist, the SPEF and the hand-off SDC."
puts $handle " * Clock arrival at the register clock pins (macros excluded):"
foreach line $arrivals {
    puts $handle " *   $line"
}
puts $handle " */"
puts -nonewline $handle $body
close $handle
