# ==============================================================================
# place.tcl   Global placement, scan stitching and legalisation
# ==============================================================================

source flow/settings.tcl
set_thread_count $threads

read_db $build_dir/pdn.odb
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
foreach lib [concat $slow_libs $sram_libs] {
    read_liberty $lib
}
source flow/constraints.tcl
source $platform_dir/setRC.tcl

# Repair here buffers in LVT only. Faster flavours are left to timing repair
# after the clock tree, where the SLVT share is counted.
set_dont_use $dont_use_cells
set_dont_use {*_ASAP7_75t_R *_ASAP7_75t_SL}

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# buffer_ports skips inputs under case analysis, so the two test controls get
# their buffers by name.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
foreach port {test_mode scan_en} {
    insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_L -buffer_name ${port}_buffer
}

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

source flow/scan_stitch.tcl

# ------------------------------------------------------------------------------
# Test and reset nets
# ------------------------------------------------------------------------------

source flow/fanout_tree.tcl

# ------------------------------------------------------------------------------
# Electrical repair and legalisation
# ------------------------------------------------------------------------------

# scan_en stays under case analysis, so repair_design leaves its tree as built
estimate_parasitics -placement
report_fanout_trees
repair_design
detailed_placement
check_placement -verbose

global_connect
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
check_power_grid -net VDD
check_power_grid -net VSS

# Static drop, an estimate: default activity, the macros' own Liberty power
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
estimate_parasitics -placement
analyze_power_grid -net VDD
analyze_power_grid -net VSS

write_db $build_dir/placed.odb
write_def $build_dir/placed.def

# ------------------------------------------------------------------------------
# Routability
# ------------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -allow_congestion -verbose

# Slew of the trees on the global routes
estimate_parasitics -global_routing
report_fanout_trees
