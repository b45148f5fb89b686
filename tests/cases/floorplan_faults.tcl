# ==============================================================================
# floorplan_faults.tcl   Placed database with planted floorplan faults
# ==============================================================================

# The floorplan check must fail on this copy: one macro turned, one port
# moved to the wrong edge, one scan link cut.
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
read_db $build_dir/placed.odb
set block [ord::get_db_block]

# Macro turned to R180
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        $inst setPlacementStatus FIRM
        break
    }
}

# West port moved to the north edge
set bterm [$block findBTerm w_up]
set die   [$block getDieArea]
foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
    }
    odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin [[$block getTech] findLayer M5] 100000 [expr {[$die yMax] - 240}] 100024 [$die yMax]
$pin setPlacementStatus PLACED

# Scan link cut at the first flop of chain 3
set iterm ""
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm SI] getNet]
        if {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
            set iterm [$inst findITerm SI]
            break
        }
    }
}
$iterm disconnect

file mkdir $build_dir/faults
write_db $build_dir/faults/placed_faults.odb
