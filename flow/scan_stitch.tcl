# ==============================================================================
# scan_stitch.tcl   Scan chains by location, one clock domain each
# ==============================================================================

# ------------------------------------------------------------------------------
# Domains
# ------------------------------------------------------------------------------

# A flop's domain is the port its clock comes from, through clock gates,
# buffers and inverters. Flops behind the clock mux form the cclk domain.
proc clock_root {inst} {
    set iterm [$inst findITerm CLK]
    while 1 {
        set net [$iterm getNet]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            error "clock of [$inst getName] has no driver"
        }
        set cell [[$driver getInst] getMaster]
        switch -glob [$cell getName] {
            ICG*    { set iterm [[$driver getInst] findITerm CLK] }
            BUF*    -
            HB*     -
            INV*    -
            CKINV*  { set iterm [[$driver getInst] findITerm A] }
            AO22*   { return cclk }
            default { error "clock of [$inst getName] comes from [[$driver getInst] getName]" }
        }
    }
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict lappend flops [clock_root $inst] $inst
    }
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

# Each domain's flops are ordered along a serpentine over bands of the core,
# and the path is cut into its chains of nearly equal length.
set band [expr {round(5.4 * $dbu)}]
set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file "# chain domain position instance"
puts $chain_file "# A flop holds its scan input, which is the previous flop's QN: the bit"
puts $chain_file "# arriving at position k has been inverted k times, and scan_out is the"
puts $chain_file "# last flop's QN."

set tie_net [$block findNet scan_tie]
dict for {domain range} $scan_domains {
    if {![dict exists $flops $domain]} {
        error "no scan flops in domain $domain"
    }
    set ordered {}
    foreach inst [dict get $flops $domain] {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        lappend ordered [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lsort -integer -index 0 $ordered]

    lassign $range first last
    set count  [expr {$last - $first + 1}]
    set length [expr {int(ceil(double([llength $ordered]) / $count))}]
    puts "Scan domain $domain: [llength $ordered] flops in chains $first-$last, at most $length per chain"
    if {$length > $scan_chain_max} {
        error "$domain chains of $length flops exceed $scan_chain_max: move the chain ranges in the settings and the constraints"
    }

    for {set chain $first} {$chain <= $last} {incr chain} {
        set start [expr {($chain - $first) * [llength $ordered] / $count}]
        set end   [expr {($chain - $first + 1) * [llength $ordered] / $count - 1}]

        # The port is buffered where it enters, as every other input.
        set port [$block findBTerm "scan_in\[$chain\]"]
        set port_net [$port getNet]
        if {$port_net eq "NULL"} {
            set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
            $port connect $port_net
        }
        set previous [odb::dbNet_create $block scan_in_$chain]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_in_buffer_$chain]
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $previous
        set box [$port getBBox]
        $buffer setLocation [$box xMin] [expr {min([$box yMin], [[$block getCoreArea] yMax] - 2 * $dbu)}]
        $buffer setPlacementStatus PLACED

        set position 0
        foreach item [lrange $ordered $start $end] {
            set inst [lindex $item 2]
            set scan_input [$inst findITerm SI]
            if {[$scan_input getNet] ne $tie_net} {
                error "[$inst getName] is stitched twice"
            }
            $scan_input disconnect
            $scan_input connect $previous
            set previous [[$inst findITerm QN] getNet]
            puts $chain_file "$chain $domain $position [string map {\\ {}} [$inst getName]]"
            incr position
        }

        # The RTL ties each scan_out low, behind the port buffers: the buffer
        # next to the tie takes the last QN, and the tie goes.
        set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        while 1 {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            set cell [[$driver getMaster] getName]
            if {[string match TIELO* $cell] && [llength [$net getITerms]] == 2} {
                break
            }
            if {![string match BUF* $cell]} {
                error "scan_out\[$chain\] is driven by $cell [$driver getName], not a tie"
            }
            set load [$driver findITerm A]
            set net [$load getNet]
        }
        $load disconnect
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        $load connect $previous
    }
}
close $chain_file

if {[llength [$tie_net getITerms]] != 1} {
    error "[expr {[llength [$tie_net getITerms]] - 1}] scan inputs are left on the tie"
}
odb::dbInst_destroy [$block findInst scan_tie]
odb::dbNet_destroy $tie_net
