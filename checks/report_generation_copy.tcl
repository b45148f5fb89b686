# ==============================================================================
# report_generation_copy.tcl   Routed paths of the generation copy, SS
# ==============================================================================

source flow/settings.tcl
source flow/settings_layout.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/final.odb"}]
set spef     [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$build_dir/final.spef"}]
foreach file [list $database $spef] {
    if {![file exists $file]} {
        error "report_generation_copy: $file is missing"
    }
}

read_db $database
foreach lib [concat $slow_libs $sram_libs] {
    read_liberty $lib
}
read_spef $spef
set ::clock_tree_built 1
set ::env(MODE) func
source flow/constraints.tcl
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Window of each copy register
# ------------------------------------------------------------------------------

# The copy edge comes 2 x 909 ps after the lclk edge that raises ready, and
# the words are launched 1000 ps after it. The margin adds the real clock
# arrivals: the latest lclk arrival at the launching register and the
# earliest fclk arrival at the copy.
set window 818.0
set copies [get_cells {u_clock_reset.fclk_generation[*]_reg u_clock_reset.fclk_flag_limit[*]_reg}]
if {[llength $copies] != 9} {
    error "report_generation_copy: [llength $copies] copy registers found, 9 expected"
}

puts [format "%-38s %-38s %7s %7s %7s %7s %7s" copy launch data setup lclk fclk margin]
set worst 1e9
foreach copy $copies {
    set d_pin [get_pins -of_objects $copy -filter "direction == input && name == D"]
    set paths [find_timing_paths -path_delay max -from [get_clocks lclk] -to $d_pin -group_path_count 1]
    if {[llength $paths] != 1} {
        error "report_generation_copy: no timed lclk path to [get_full_name $d_pin]"
    }
    set path [lindex $paths 0]
    set launch [get_cells -of_objects [get_property $path startpoint]]
    set launch_clock_pin [get_pins -of_objects $launch -filter "name == CLK"]
    set data [sta::time_sta_ui [$path data_arrival_time]]
    set setup [sta::time_sta_ui [$path margin]]
    set clock_pin [get_pins -of_objects $copy -filter "name == CLK"]
    set lclk_at [get_property $launch_clock_pin arrival_max_rise]
    set fclk_at [get_property $clock_pin arrival_min_rise]
    set margin [expr {$window + $fclk_at - $lclk_at - $data - $setup}]
    set worst [expr {min($worst, $margin)}]
    puts [format "%-38s %-38s %7.1f %7.1f %7.1f %7.1f %7.1f" [get_full_name $copy] [get_full_name $launch] \
        $data $setup $lclk_at $fclk_at $margin]
}
puts [format "worst margin in the %.0f ps window: %.1f ps" $window $worst]
