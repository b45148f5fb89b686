# ==============================================================================
# eco_netlist.tcl   Copy the changed cones into the release database
# ==============================================================================

source flow/settings.tcl

set start_db   $::env(ECO_START)
set cone_file  $::env(ECO_CONES)
set eco_dir    $::env(ECO_FLOW)
set chain_in   $::env(ECO_CHAINS)

read_db $start_db
set db    [ord::get_db]
set block [ord::get_db_block]

# Database names escape the brackets of bus bits.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    global block
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "instance $name is not in the database"
    }
    return $inst
}

# ------------------------------------------------------------------------------
# Read the cones
# ------------------------------------------------------------------------------

set registers {}
set cells     {}
set handle [open $cone_file r]
while {[gets $handle line] >= 0} {
    set fields [split $line " "]
    switch [lindex $fields 0] {
        register { lappend registers [lrange $fields 1 end] }
        cell     { lappend cells [lrange $fields 1 end] }
        default  { error "unparsed line in $cone_file: $line" }
    }
}
close $handle
puts "ECO cones: [llength $registers] registers, [llength $cells] cells"

# ------------------------------------------------------------------------------
# Boundary and new nets
# ------------------------------------------------------------------------------

set new_nets {}
set added_cells {}
set changed_nets {}

# A port's own net feeds only its input buffer, so cones take the buffer's
# output, as the rest of the design does.
proc boundary_net {token} {
    global block new_nets changed_nets
    lassign [split $token :] kind name
    switch $kind {
        new {
            if {![dict exists $new_nets $name]} {
                set net [odb::dbNet_create $block [db_name eco_[string map {. _} $name]]]
                if {$net eq "NULL"} {
                    error "net eco_$name exists already"
                }
                dict set new_nets $name $net
            }
            return [dict get $new_nets $name]
        }
        pin {
            set instance [file dirname $name]
            set pin_name [file tail $name]
            set net [[[find_inst $instance] findITerm $pin_name] getNet]
            if {$net eq "NULL"} {
                error "boundary pin $name has no net"
            }
            dict set changed_nets [$net getName] 1
            return $net
        }
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                error "port $name is not in the database"
            }
            set net [$bterm getNet]
            set loads [$net getITerms]
            if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
            }
            dict set changed_nets [$net getName] 1
            return $net
        }
        default {
            error "unknown net token $token"
        }
    }
}

# ------------------------------------------------------------------------------
# New and changed registers
# ------------------------------------------------------------------------------

# New flops are scan flops on the ungated cclk leaf net of err_status, with
# scan_en from the same buffer tree. The placement step moves each to the
# leaf nets of its nearest err_status flop and lists those nets.
set anchor     [find_inst u_regs.err_status\[0\]_reg]
set cclk_net   [[$anchor findITerm CLK] getNet]
set enable_net [[$anchor findITerm SE] getNet]
set old_d_nets {}
set new_flops  {}
set d_pins     {}
set changed_registers {}

foreach register $registers {
    lassign $register name master d_pin qn_pin
    set qn_name [string range $qn_pin 7 end]
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        set scan_master [$db findMaster [dict get $scan_masters $master]]
        set inst [odb::dbInst_create $block $scan_master [db_name $name]]
        [$inst findITerm CLK] connect $cclk_net
        [$inst findITerm SE] connect $enable_net
        [$inst findITerm QN] connect [boundary_net new:$qn_name]
        lappend new_flops $inst
        lappend added_cells [$inst getName]
    } else {
        # A changed register keeps its QN net and loads.
        lappend changed_registers $name
        dict set new_nets $qn_name [[$inst findITerm QN] getNet]
        set d_iterm [$inst findITerm D]
        lappend old_d_nets [$d_iterm getNet]
        $d_iterm disconnect
    }
    lappend d_pins [list $inst [string range $d_pin 2 end]]
}

# D pins are joined once every register's QN net is known.
foreach d_pin $d_pins {
    lassign $d_pin inst token
    [$inst findITerm D] connect [boundary_net $token]
}

# ------------------------------------------------------------------------------
# Cone cells
# ------------------------------------------------------------------------------

foreach cell $cells {
    set name   [lindex $cell 0]
    set master [$db findMaster [lindex $cell 1]]
    if {$master eq "NULL"} {
        error "master [lindex $cell 1] not found"
    }
    set inst [odb::dbInst_create $block $master [db_name eco[string map {. _} $name]]]
    if {$inst eq "NULL"} {
        error "instance eco$name exists already"
    }
    lappend added_cells [$inst getName]
    foreach connection [lrange $cell 2 end] {
        set split_at [string first = $connection]
        set pin   [string range $connection 0 [expr {$split_at - 1}]]
        set token [string range $connection [expr {$split_at + 1}] end]
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "pin $pin not on [$master getName]"
        }
        $iterm connect [boundary_net $token]
    }
}

dict for {name net} $new_nets {
    dict set changed_nets [$net getName] 1
}

# ------------------------------------------------------------------------------
# Dead logic
# ------------------------------------------------------------------------------

# The old D cones are removed back to the first cell whose output is still
# read. Registers, macros, clock cells and physical cells are never removed.
set removable {^(INV|BUF|HB|AND|OR|NAND|NOR|XOR|XNOR|A2O|AO|OA|AOI|OAI|MAJ|MAJI|FA|HA|TIE)}
set removed_cells {}
# The work list holds names, since a net met twice may be gone by then.
set work [lmap net $old_d_nets {$net getName}]
while {[llength $work]} {
    set net  [$block findNet [lindex $work 0]]
    set work [lrange $work 1 end]
    if {$net eq "NULL" || [$net getBTermCount] > 0} {
        continue
    }
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        } else {
            incr loads
        }
    }
    if {$loads > 0} {
        continue
    }
    foreach iterm $drivers {
        set inst [$iterm getInst]
        if {![regexp $removable [[$inst getMaster] getName]]} {
            continue
        }
        set read 0
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ne $net} {
                foreach other [[$output getNet] getITerms] {
                    if {[$other isInputSignal]} {
                        set read 1
                    }
                }
            }
        }
        if {$read} {
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend work [[$input getNet] getName]
                dict set changed_nets [[$input getNet] getName] 1
            }
        }
        lappend removed_cells [$inst getName]
        odb::dbInst_destroy $inst
    }
    if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} {
        dict unset changed_nets [$net getName]
        odb::dbNet_destroy $net
    }
}
puts "ECO netlist: [llength $added_cells] cells added, [llength $removed_cells] removed"

# ------------------------------------------------------------------------------
# Scan chain
# ------------------------------------------------------------------------------

# The new flops follow the last err_status flop that does not end its chain.
set chain_lines {}
set handle [open $chain_in r]
while {[gets $handle line] >= 0} {
    lappend chain_lines $line
}
close $handle

set after -1
set index 0
foreach line $chain_lines {
    set next_line [lindex $chain_lines [expr {$index + 1}]]
    if {![string match #* $line] && [string match u_regs.err_status* [lindex $line 3]]
            && [lindex $next_line 0] eq [lindex $line 0]} {
        set after $index
    }
    incr index
}
if {$after < 0} {
    error "no err_status flop in $chain_in"
}
lassign [lindex $chain_lines $after] chain domain position previous
set next_line [lindex $chain_lines [expr {$after + 1}]]
set next_inst [find_inst [lindex $next_line 3]]
set link [[$next_inst findITerm SI] getNet]
dict set changed_nets [$link getName] 1
[$next_inst findITerm SI] disconnect

# Each SI takes the QN net of the flop before it, as in every other link.
foreach inst $new_flops {
    [$inst findITerm SI] connect $link
    set link [[$inst findITerm QN] getNet]
}
[$next_inst findITerm SI] connect $link

set new_chains {}
set index 0
set shift 0
foreach line $chain_lines {
    if {[string match #* $line]} {
        lappend new_chains $line
    } else {
        lassign $line line_chain line_domain line_position line_name
        if {$line_chain eq $chain} {
            set line_position [expr {$line_position + $shift}]
        }
        lappend new_chains "$line_chain $line_domain $line_position $line_name"
        if {$index == $after} {
            foreach inst $new_flops {
                incr shift
                lappend new_chains "$chain $domain [expr {$position + $shift}] [string map {\\ {}} [$inst getName]]"
            }
        }
    }
    incr index
}
set handle [open $eco_dir/scan_chains_cts.txt w]
puts $handle [join $new_chains \n]
close $handle

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------

foreach {file list} [list cells_added.txt $added_cells cells_removed.txt $removed_cells registers_changed.txt $changed_registers \
                          nets_changed.txt [lsort [dict keys $changed_nets]]] {
    set handle [open $eco_dir/$file w]
    puts $handle [join [lmap name $list {string map {\\ {}} $name}] \n]
    close $handle
}
write_db $eco_dir/eco_netlist.odb
