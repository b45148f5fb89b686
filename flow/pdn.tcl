# ==============================================================================
# pdn.tcl   Power grid from M1 rails to the M8/M9 mesh
# ==============================================================================

source flow/settings.tcl
set_thread_count $threads

read_db $build_dir/floorplan.odb
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# M6 and M8 run the same way, so sparse M7 straps carry the mesh down to M6.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} $core_straps {
    lassign $strap width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# The default via arrays break the cut spacing of V6 and V8 in the kit's deck.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Register files
# ------------------------------------------------------------------------------

# The supply pins are M4 bars across each macro: dense M5 straps cross every
# bar and climb to the M6 straps above.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE \
    -halo [lrepeat 4 $macro_halo]
lassign $sram_strap width spacing pitch offset
add_pdn_stripe -grid sram -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $build_dir/pdn.odb
