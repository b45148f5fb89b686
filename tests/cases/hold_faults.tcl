# ==============================================================================
# hold_faults.tcl   Placed database with planted hold buffers
# ==============================================================================

# Runs of BUFx24 cells named like hold buffers are planted on one path of each
# cause, with a different count on each, so that the report's table shows
# whether each was charged to its cause. Together they exceed the area limit.
# One more hold buffer hangs on a tie net, where no path runs, and one cell of
# that name is a NAND gate.
source flow/settings.tcl
set base     [expr {[info exists ::env(CHECK_BASE_DB)] ? $::env(CHECK_BASE_DB) : "$build_dir/placed.odb"}]
set fault_db [expr {[info exists ::env(CHECK_FAULT_DB)] ? $::env(CHECK_FAULT_DB) : "build/checks-timing/faults/hold_faults.odb"}]
set counts {
    lclk-cclk      500
    sram           600
    scan           700
    west-in        20
    east-in        30
    south-in       40
    west-out       50
    east-out       60
    south-out      70
    gated-subtrees 80
    one-subtree    90
}

read_db $base
set db    [ord::get_db]
set block [ord::get_db_block]
foreach lib [concat [corner_libs FF] $sram_libs] {
    read_liberty $lib
}
read_sdc constraints/${design}_func.sdc

# ------------------------------------------------------------------------------
# One endpoint of each cause
# ------------------------------------------------------------------------------

# A register D pin whose hold paths from one clock are the worst by at least
# 20 ps, so that the run of buffers keeps them the worst
proc data_endpoint {pattern from to} {
    foreach cell [get_cells -filter "ref_name =~ SDFH*" $pattern] {
        set pin [get_pins -of_objects $cell -filter "name == D"]
        set slacks {}
        foreach path [find_timing_paths -to $pin -path_delay min -group_path_count 100 -endpoint_path_count 100] {
            set pair "[get_name [get_property $path startpoint_clock]] [get_name [get_property $path endpoint_clock]]"
            set slack [get_property $path slack]
            if {![dict exists $slacks $pair] || $slack < [dict get $slacks $pair]} {
                dict set slacks $pair $slack
            }
        }
        if {![dict exists $slacks "$from $to"]} {
            continue
        }
        set worst [dict get $slacks "$from $to"]
        set others [lmap {pair slack} $slacks {expr {$pair eq "$from $to" ? [continue] : $slack}}]
        if {![llength $others] || [tcl::mathfunc::min {*}$others] > $worst + 20} {
            return [sta::sta_to_db_pin $pin]
        }
    }
    error "no D pin of $pattern whose hold paths from $from to $to are the worst by 20 ps"
}

dict set endpoints lclk-cclk [data_endpoint u_regs.* lclk cclk]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        dict set endpoints sram [$inst findITerm "wdata_in\[0\]"]
        break
    }
}

# A scan input fed straight from the previous flop's QN
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm SI] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "QN"} {
            dict set endpoints scan [$inst findITerm SI]
            break
        }
    }
    if {[dict exists $endpoints scan]} {
        break
    }
}

# The first cell above a clock pin that is not a buffer or an inverter, or
# with through_gates, not a clock gate either
proc clock_cell {iterm through_gates} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return none
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [$bterm getName]
        }
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
            continue
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match INV* $master]} {
            return [clock_cell [$inst findITerm A] $through_gates]
        }
        if {$through_gates && [string match ICG* $master]} {
            return [clock_cell [$inst findITerm CLK] $through_gates]
        }
        return [$inst getName]
    }
    return none
}

# A D pin whose hold paths all start at registers of its own tree, each with
# its clock pin below the same clock cell as the capturing register (one
# subtree) or each below a different one (gated subtrees). The run goes ahead
# of the D pin alone, so it carries those paths only.
proc register_endpoint {cause} {
    foreach cell [get_cells -filter "ref_name =~ SDFH*" *] {
        set capture [sta::sta_to_db_pin [get_pins -of_objects $cell -filter "name == CLK"]]
        set pin [get_pins -of_objects $cell -filter "name == D"]
        set found 0
        foreach path [find_timing_paths -to $pin -path_delay min -group_path_count 20 -endpoint_path_count 20] {
            set start [get_property $path startpoint]
            if {[$start is_top_level_port] || ![string match SDFH* [[[$start instance] liberty_cell] name]]} {
                set found 0
                break
            }
            set launch [sta::sta_to_db_pin [get_pins -of_objects [$start instance] -filter "name == CLK"]]
            set same [expr {[clock_cell $launch 0] eq [clock_cell $capture 0]}]
            if {[clock_cell $launch 1] ne [clock_cell $capture 1] || $same != ($cause eq "one-subtree")} {
                set found 0
                break
            }
            incr found
        }
        if {$found} {
            return [sta::sta_to_db_pin $pin]
        }
    }
    error "no D pin whose hold paths all fit $cause"
}

dict set endpoints one-subtree    [register_endpoint one-subtree]
dict set endpoints gated-subtrees [register_endpoint gated-subtrees]

# One port of each edge and direction, taken at the port itself
set ports {
    west-in   w_data[0]
    east-in   e_rsp[0]
    south-in  s_wdata[0]
    west-out  w_req_credit
    east-out  e_req_valid
    south-out s_rdata[0]
}

# ------------------------------------------------------------------------------
# Runs of buffers ahead of them
# ------------------------------------------------------------------------------

set buffer [$db findMaster BUFx24_ASAP7_75t_R]
set number 9000000
proc plant_run {cause net location} {
    global block buffer number counts
    for {set index 0} {$index < [dict get $counts $cause]} {incr index} {
        set inst [odb::dbInst_create $block $buffer hold[incr number]]
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        set net [odb::dbNet_create $block fault_net$number]
        [$inst findITerm Y] connect $net
    }
    return $net
}

dict for {cause iterm} $endpoints {
    set net [$iterm getNet]
    $iterm disconnect
    $iterm connect [plant_run $cause $net [[$iterm getInst] getLocation]]
    puts "$cause: [dict get $counts $cause] buffers ahead of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# An input port's loads move to the end of its run, and an output port to
# the end of the run that its driver feeds.
dict for {cause name} $ports {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    set location [[[lindex [$net getITerms] 0] getInst] getLocation]
    if {[$bterm getIoType] eq "INPUT"} {
        set loads [$net getITerms]
        foreach iterm $loads {
            $iterm disconnect
        }
        set end [plant_run $cause $net $location]
        foreach iterm $loads {
            $iterm connect $end
        }
    } else {
        $bterm disconnect
        $bterm connect [plant_run $cause $net $location]
    }
    puts "$cause: [dict get $counts $cause] buffers at port $name"
}

# ------------------------------------------------------------------------------
# A buffer on no path and a gate of the same name
# ------------------------------------------------------------------------------

set tie_net ""
foreach inst [$block getInsts] {
    if {[string match TIEHI* [[$inst getMaster] getName]]} {
        set tie_net [[$inst findITerm H] getNet]
        break
    }
}
set location [[[lindex [$tie_net getITerms] 0] getInst] getLocation]
set inst [odb::dbInst_create $block $buffer hold8999999]
$inst setLocation {*}$location
$inst setPlacementStatus PLACED
[$inst findITerm A] connect $tie_net
[$inst findITerm Y] connect [odb::dbNet_create $block fault_net_tie]
puts "untimed: hold8999999 on [$tie_net getName]"

set inst [odb::dbInst_create $block [$db findMaster NAND2x1_ASAP7_75t_R] hold8999998]
$inst setLocation {*}$location
$inst setPlacementStatus PLACED
puts "not a buffer: hold8999998"

file mkdir [file dirname $fault_db]
write_db $fault_db
