# ==============================================================================
# clock_step_paths.tcl   Setup endpoints that the ECO's clock step changes
# ==============================================================================
#
# An analysis of one routed build, not a stage of the flow. It reads the
# routed database and its extraction as the ECO's functional pass does,
# lists the worst setup endpoint slacks at SS, applies the clock step's Vt
# swaps as the ECO log printed them, and lists every endpoint that is then
# below zero with its slack before and after, and the one path named by
# PROBE before and after the swaps.
#
#   grep '^eco clock ' build/flow/logs/eco_func.log | awk '{print $4, $7}' > swaps.txt
#   SWAPS=swaps.txt PROBE=<pin> openroad -no_init -no_splash -threads 2 -exit \
#       runs/scripts/clock_step_paths.tcl
#
# Run from a checkout whose build/ holds routed.odb and routed.spef.
source flow/settings.tcl
source flow/settings_layout.tcl
set_thread_count 2
read_db $build_dir/routed.odb
define_corners slow fast
foreach lib [concat $slow_libs $sram_libs] { read_liberty -corner slow $lib }
foreach lib [concat $fast_libs $sram_libs] { read_liberty -corner fast $lib }
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
set_false_path -hold -to [get_clocks s_cclk]
read_spef -corner slow $build_dir/routed.spef
read_spef -corner fast $build_dir/routed.spef

proc endpoint_slacks {n} {
    set result {}
    foreach path [find_timing_paths -path_delay max -group_path_count $n -endpoint_path_count 1 -sort_by_slack -corner slow] {
        dict set result [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    return $result
}
set before [endpoint_slacks 2000]
puts "before: [dict size $before] endpoints, worst [lindex [lsort -real [dict values $before]] 0]"
set probe $::env(PROBE)
report_checks -path_delay max -to [get_pins $probe] -corner slow -format full_clock_expanded
set swapped {}
set handle [open $::env(SWAPS)]
while {[gets $handle line] >= 0} {
    lassign $line name master
    set master [string trimright $master ,]
    set inst [get_cells -quiet [string map {\\ {}} $name]]
    if {$inst eq ""} {
        error "no instance $name"
    }
    replace_cell $inst $master
    lappend swapped $name
}
close $handle
if {![llength $swapped]} {
    error "no swaps in $::env(SWAPS)"
}
puts "applied [llength $swapped] swaps"
set after [endpoint_slacks 2000]
puts "after: [dict size $after] endpoints, worst [lindex [lsort -real [dict values $after]] 0]"
# Endpoints now below 0 with their kind and change
set rows {}
dict for {pin slack} $after {
    if {$slack >= 0} continue
    set old [expr {[dict exists $before $pin] ? [dict get $before $pin] : "n/a"}]
    set cell [get_cells -of_objects [get_pins $pin]]
    lappend rows [list $pin [get_property $cell ref_name] $old $slack]
}
puts "negative endpoints after: [llength $rows]"
set kinds {}
foreach row [lsort -real -index 3 $rows] {
    lassign $row pin ref old new
    set kind [expr {[string match ICG* $ref] ? "clock-gate enable" : ([string match *DFF* $ref] || [string match *SDF* $ref] ? "register" : ([string match fake* $ref] ? "register file" : "other"))}]
    dict incr kinds $kind
    puts [format "  %-70s %-24s %8s -> %8.1f" $pin $ref $old $new]
}
puts "by kind: $kinds"
set probe $::env(PROBE)
report_checks -path_delay max -to [get_pins $probe] -corner slow -format full_clock_expanded
