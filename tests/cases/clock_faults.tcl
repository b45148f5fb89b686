# ==============================================================================
# clock_faults.tcl   Clock-tree database with planted faults
# ==============================================================================

# The clock check must fail on this copy: a delay chain ahead of one fclk
# register, a weak leaf buffer on lclk, a gate input on the fclk port net, one
# lclk register cut from its clock, one clock gate tied off and the cclk tree
# cut from the clock mux.
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
set base      [expr {[info exists ::env(CHECK_BASE_DB)] ? $::env(CHECK_BASE_DB) : "$build_dir/cts.odb"}]
set fault_db  [expr {[info exists ::env(CHECK_FAULT_DB)] ? $::env(CHECK_FAULT_DB) : "build/checks-timing/faults/clock_faults.odb"}]

read_db $base
set db    [ord::get_db]
set block [ord::get_db_block]

proc first_inst {pattern master_pattern} {
    global block
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] && [string match $master_pattern [[$inst getMaster] getName]]} {
            return $inst
        }
    }
    error "no instance $pattern of $master_pattern"
}

proc new_inst {master name near} {
    global db block
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setLocation {*}[$near getLocation]
    $inst setPlacementStatus PLACED
    return $inst
}

# ------------------------------------------------------------------------------
# Delay chain ahead of an fclk register
# ------------------------------------------------------------------------------

# The database keeps the escapes of the netlist's names.
set register [$block findInst {u_ingress.in_data\[0\]_reg}]
if {$register eq "NULL"} {
    error "register u_ingress.in_data\[0\]_reg not found"
}
set clock_pin [$register findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
for {set index 0} {$index < 6} {incr index} {
    set delay [new_inst HB4xp67_ASAP7_75t_L fault_delay$index $register]
    [$delay findITerm A] connect $net
    set net [odb::dbNet_create $block fault_delay_net$index]
    [$delay findITerm Y] connect $net
}
$clock_pin connect $net

# ------------------------------------------------------------------------------
# Weak leaf buffer on lclk
# ------------------------------------------------------------------------------

# The buffer that clocks the most egress registers
set fanout {}
foreach inst [$block getInsts] {
    if {![string match u_egress.* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            dict incr fanout [[$iterm getInst] getName]
        }
    }
}
set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $fanout] 0]
[$block findInst $leaf] swapMaster [$db findMaster HB1xp67_ASAP7_75t_L]

# ------------------------------------------------------------------------------
# Gate input on the fclk port net
# ------------------------------------------------------------------------------

set gate [first_inst "*" "NAND2x1_ASAP7_75t_*"]
set input [$gate findITerm B]
$input disconnect
$input connect [[$block findBTerm fclk] getNet]

# ------------------------------------------------------------------------------
# Register cut from its clock
# ------------------------------------------------------------------------------

[[first_inst "u_egress.u_scoreboard.*" "SDFH*"] findITerm CLK] disconnect

# ------------------------------------------------------------------------------
# Clock gate tied off
# ------------------------------------------------------------------------------

set clock_gate [first_inst "u_egress.u_io_stage.g_entry*u_clock_gate" "ICG*"]
set tie [new_inst TIELOx1_ASAP7_75t_L fault_tie $clock_gate]
set tie_net [odb::dbNet_create $block fault_tie_net]
[$tie findITerm L] connect $tie_net
foreach name {ENA SE} {
    [$clock_gate findITerm $name] disconnect
    [$clock_gate findITerm $name] connect $tie_net
}

# ------------------------------------------------------------------------------
# cclk registers cut from their tree
# ------------------------------------------------------------------------------

# Every register clock pin below the mux, through buffers, inverters and clock
# gates
set mux [first_inst "u_clock_reset.u_cclk_mux" "AO22*"]
set nets [list [[$mux findITerm Y] getNet]]
set cut 0
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB|ICG)} $master]} {
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                    lappend nets [$pin getNet]
                }
            }
        } elseif {[regexp {^(SDF|DFF)} $master]} {
            $iterm disconnect
            incr cut
        }
    }
}

puts "delay chain ahead of [$register getName]"
puts "weak leaf buffer $leaf"
puts "gate input [$gate getName]/B on fclk"
puts "clock gate [$clock_gate getName] tied off"
puts "$cut cclk registers cut from their tree"
file mkdir [file dirname $fault_db]
write_db $fault_db
