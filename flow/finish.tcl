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

drt::check_drc -output_file $build_dir/reports/final_drc.rpt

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
