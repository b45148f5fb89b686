# ==============================================================================
# scan_swap.tcl   Plain flops to scan flops
# ==============================================================================

# SDFH has only QN, as the plain flop it replaces, so D, CLK and QN keep their
# nets. SE takes scan_en, and SI a tie cell until the chains are stitched
# after global placement. Synchroniser stages stay plain.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no scan_en net"
}
set tie     [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_tie]
set tie_net [odb::dbNet_create $block scan_tie]
[$tie findITerm L] connect $tie_net

set swapped 0
set kept    0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_masters $plain]} {
        continue
    }
    set name [$inst getName]
    if {[dict exists $synchronisers [string map {\\ {}} $name]]} {
        incr kept
        continue
    }
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_masters $plain]] $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect $tie_net
    incr swapped
}
puts "Scan swap: $swapped flops to SDFH, $kept synchroniser stages kept"
if {$kept != [dict size $synchronisers]} {
    error "[dict size $synchronisers] synchroniser stages listed, $kept found"
}
