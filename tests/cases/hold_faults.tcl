# ==============================================================================
# hold_faults.tcl   Placed database with planted hold buffers
# ==============================================================================

# Runs of BUFx24 cells named like hold buffers go ahead of four endpoints, one
# of each cause, with a different count on each, so that the report's table
# shows whether each was charged to its cause. Together they exceed the area
# limit. One more hold buffer hangs on a tie net, where no path runs, and one
# cell of that name is a NAND gate.
source flow/settings.tcl
set base     [expr {[info exists ::env(CHECK_BASE_DB)] ? $::env(CHECK_BASE_DB) : "$build_dir/placed.odb"}]
set fault_db [expr {[info exists ::env(CHECK_FAULT_DB)] ? $::env(CHECK_FAULT_DB) : "build/checks-timing/faults/hold_faults.odb"}]
set counts   {lclk-cclk 500 sram 600 scan 700 other 400}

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
dict set endpoints other     [data_endpoint u_ingress.* fclk fclk]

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

# ------------------------------------------------------------------------------
# Runs of buffers ahead of them
# ------------------------------------------------------------------------------

set buffer [$db findMaster BUFx24_ASAP7_75t_R]
set number 9000000
dict for {cause iterm} $endpoints {
    set net [$iterm getNet]
    $iterm disconnect
    set location [[$iterm getInst] getLocation]
    for {set index 0} {$index < [dict get $counts $cause]} {incr index} {
        set inst [odb::dbInst_create $block $buffer hold[incr number]]
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        set net [odb::dbNet_create $block fault_net$number]
        [$inst findITerm Y] connect $net
    }
    $iterm connect $net
    puts "$cause: [dict get $counts $cause] buffers ahead of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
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
