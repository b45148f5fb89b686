# ==============================================================================
# finish.tcl   Fill, final checks, final database, netlist and GDS
# ==============================================================================

source flow/settings.tcl
source flow/settings_layout.tcl
set_thread_count $threads

read_db $build_dir/eco.odb
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Plain fillers only: their layout holds nothing but the rails, so the routed
# wires stay clean. Each Vt flavour fills the gaps beside its own cells.
filler_placement [concat {*}[lmap vt $vt_tags {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
check_placement -verbose

global_connect
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}

# ------------------------------------------------------------------------------
# Final checks
# ------------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS
check_antennas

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
if {[llength $open_nets]} {
    error "[llength $open_nets] nets have no wire: [lrange $open_nets 0 9]"
}

# ------------------------------------------------------------------------------
# Router DRC
# ------------------------------------------------------------------------------

# The memory of drt::check_drc grows with its box, to 46.2 GB for the whole
# die at 12 threads (run 019), so the die is checked in strips of seven
# workers, each seven global-routing cells wide. A strip is checked with one
# worker of margin on both sides, because a marker beside a worker edge is
# found only by the worker beyond it, and keeps the markers whose box starts
# inside it. Every marker is then reported once.

# Categories of earlier checks, superseded by the strips: detailed routing's,
# and an earlier finish's on a database that is finished again by an ECO
foreach category [$block getMarkerCategories] {
    if {[string match DRC* [$category getName]]} {
        odb::dbMarkerCategory_destroy $category
    }
}

set worker_cells 7
set strip_cells  [expr {7 * $worker_cells}]
set grid_x       [concat [[$block getGCellGrid] getGridX] [[$block getDieArea] xMax]]
set cells        [expr {[llength $grid_x] - 1}]
set die_y        [list [[$block getDieArea] yMin] [[$block getDieArea] yMax]]

set strips {}
for {set start 0} {$start < $cells} {incr start $strip_cells} {
    set end    [expr {min($start + $strip_cells, $cells)}]
    set name   "DRC [expr {[llength $strips] + 1}]"
    set left   [lindex $grid_x [expr {max($start - $worker_cells, 0)}]]
    set right  [lindex $grid_x [expr {min($end + $worker_cells, $cells)}]]
    drt::check_drc -box [list $left [lindex $die_y 0] $right [lindex $die_y 1]] \
        -output_file $build_dir/reports/final_drc_strip.rpt -marker_name $name

    set low  [expr {$start == 0 ? -inf : [lindex $grid_x $start]}]
    set high [expr {$end == $cells ? inf : [lindex $grid_x $end]}]
    set category [$block findMarkerCategory $name]
    foreach group [$category getMarkerCategories] {
        foreach marker [$group getMarkers] {
            set x [[$marker getBBox] xMin]
            if {$x < $low || $x >= $high} {
                odb::dbMarker_destroy $marker
            }
        }
    }
    $category setDescription [format "x %.3f to %.3f um" \
        [ord::dbu_to_microns [lindex $grid_x $start]] [ord::dbu_to_microns [lindex $grid_x $end]]]
    lappend strips $category
}

set report [open $build_dir/reports/final_drc.rpt w]
foreach category $strips {
    $category writeTR $build_dir/reports/final_drc_strip.rpt
    set strip_report [open $build_dir/reports/final_drc_strip.rpt]
    puts -nonewline $report [read $strip_report]
    close $strip_report
}
close $report
file delete $build_dir/reports/final_drc_strip.rpt

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------

write_db  $build_dir/final.odb
write_def $build_dir/final.def

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $build_dir/final.v

# extract_parasitics drops the router's patches, so it comes after the
# database and the DEF are written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final.spef

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

set gds_lefs [concat $tech_lef $cell_lefs $sram_lefs]
exec klayout -zz -r flow/stream_gds.py -rd design=$design -rd def_file=$build_dir/final.def \
    -rd lefs=$gds_lefs -rd gds_files=$gds_files -rd black_box_pattern=$black_box_pattern \
    -rd gds_file=$build_dir/final.gds >@ stdout 2>@ stderr
