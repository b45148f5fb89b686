# ==============================================================================
# floorplan_routed_faults.tcl   Routed database with planted floorplan faults
# ==============================================================================

# The floorplan check must fail on this copy of the final database for the
# parts that only a routed database exercises: one signal net with a wire on
# M8, above the top signal layer, and one scan link cut at a lockup latch
# that the scan order put in after the tree.
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
read_db $build_dir/final.odb
set block [ord::get_db_block]
set tech  [$block getTech]

# Signal wire on M8
set net  [odb::dbNet_create $block planted_m8_net]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M8] ROUTED
$encoder addPoint 20000 20000
$encoder addPoint 40000 20000
$encoder end

# Scan link cut at the data input of the first lockup latch
set cut ""
foreach inst [$block getInsts] {
    if {[string match DLL* [[$inst getMaster] getName]]} {
        set cut [$inst findITerm D]
        break
    }
}
if {$cut eq ""} {
    error "no lockup latch in $build_dir/final.odb"
}
$cut disconnect

file mkdir $build_dir/faults
write_db $build_dir/faults/final_faults.odb
