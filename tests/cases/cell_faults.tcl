# ==============================================================================
# cell_faults.tcl   Placed databases with too much SLVT or a wrong core
# ==============================================================================

# The first copy has a core twice as tall. The second has the core's upper
# half cut off, two of every five logic cells swapped to their SLVT twin and
# one cell of a master that names no threshold voltage.
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
set base      [expr {[info exists ::env(CHECK_BASE_DB)] ? $::env(CHECK_BASE_DB) : "$build_dir/placed.odb"}]
set faults    build/checks-timing/faults

read_db $base
set db    [ord::get_db]
set block [ord::get_db_block]
set core  [$block getCoreArea]
lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] x_low y_low x_high y_high
file mkdir $faults

# ------------------------------------------------------------------------------
# Larger core
# ------------------------------------------------------------------------------

$block setCoreArea [odb::new_Rect $x_low $y_low $x_high [expr {2 * $y_high - $y_low}]]
write_db $faults/cells_sparse.odb

# ------------------------------------------------------------------------------
# Smaller core and SLVT swap
# ------------------------------------------------------------------------------

$block setCoreArea [odb::new_Rect $x_low $y_low $x_high [expr {($y_low + $y_high) / 2}]]

set index 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || ![regexp {^(.*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> name]} {
        continue
    }
    set twin [$db findMaster ${name}_ASAP7_75t_SL]
    if {$twin ne "NULL" && [incr index] % 5 < 2} {
        $inst swapMaster $twin
    }
}
set master [odb::dbMaster_create [lindex [$db getLibs] 0] FAULT_CELL]
$master setWidth 270
$master setHeight 270
$master setType CORE
$master setFrozen
set inst [odb::dbInst_create $block $master fault_cell]
$inst setLocation $x_low $y_low
$inst setPlacementStatus PLACED
write_db $faults/cells_dense.odb
