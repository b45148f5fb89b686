# ==============================================================================
# eco.tcl   Timing repair on the routed design with extracted parasitics
# ==============================================================================

source flow/settings.tcl
source flow/settings_layout.tcl
set_thread_count $threads

read_db $build_dir/routed.odb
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
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]

# scan_en is left free, as in the earlier repairs, and the forwarded clock's
# hold is judged one corner a session by the reports.
unset_case_analysis [get_ports scan_en]
set_false_path -hold -to [get_clocks s_cclk]

# The routed design's own extraction, since extracting here would drop the
# router's patches from the database that this stage writes
read_spef -corner slow $build_dir/routed.spef
read_spef -corner fast $build_dir/routed.spef

proc report_electrical {title} {
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    foreach corner {slow fast} {
        utl::redirectStringBegin
        report_check_types -max_slew -max_capacitance -corner $corner -violators
        set text [utl::redirectStringEnd]
        puts "eco $title: [regexp -all {VIOLATED} $text] slew and capacitance violations at $corner"
    }
}
report_electrical "before repair"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Every cell is locked, so that legalisation moves only what the repair adds
# or resizes. Each net's pins and each cell's place are noted to find the
# wires that must be routed again.
set before_pins {}
set before_places {}
foreach inst [$block getInsts] {
    dict set before_places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
foreach net [$block getNets] {
    dict set before_pins [$net getName] [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}

# Margins in ps cover the step from this extraction to sign-off's. The slew
# and capacitance margin is in percent of the Liberty limit, because the
# buffers that repair_design adds drive wires that only the new route has.
set eco_setup_margin 5
set eco_hold_margin  5
set eco_slew_margin  10

global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin -verbose
repair_timing -hold -hold_margin $eco_hold_margin -verbose

set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Changed wires
# ------------------------------------------------------------------------------

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_places $name] &&
        [dict get $before_places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set changed [[$iterm getNet] getName] 1
        }
    }
}
foreach net [$block getNets] {
    set pins [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    if {![dict exists $before_pins [$net getName]] || [dict get $before_pins [$net getName]] ne $pins} {
        dict set changed [$net getName] 1
    }
}
set rerouted 0
dict for {name found} $changed {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco: [dict size $changed] nets changed, $rerouted wires taken up"
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_eco.rpt

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1
check_antennas

set violations 0
if {[file exists $build_dir/reports/eco_drc.rpt]} {
    set handle [open $build_dir/reports/eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
puts "eco detailed route: $violations violations"

# Every signal net with more than one pin carries wire.
set open_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        lappend open_nets [$net getName]
    }
}
if {$violations || [llength $open_nets]} {
    write_db $build_dir/eco_violations.odb
    error "eco detailed route left $violations violations and [llength $open_nets] nets without wire"
}

write_db $build_dir/eco.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/eco.spef
read_spef -corner slow $build_dir/eco.spef
read_spef -corner fast $build_dir/eco.spef
report_electrical "after route"
