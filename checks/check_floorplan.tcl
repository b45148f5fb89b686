# ==============================================================================
# check_floorplan.tcl   Placed design against the floorplan and scan plan
# ==============================================================================

# The database, chain list and settings default to the flow's; each can be
# pointed elsewhere through the environment.
set build_dir  [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
set database   [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/placed.odb"}]
set chain_list [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : "$build_dir/scan_chains.txt"}]
set settings   [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/settings.tcl"}]

source $settings
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set failures 0

proc fail {text} {
    global failures
    puts "FAIL  $text"
    incr failures
}

proc pass {text} {
    puts "ok    $text"
}

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# ------------------------------------------------------------------------------
# Targets of the floorplan
# ------------------------------------------------------------------------------

set target_utilization 0.54
set utilization_window 0.04
set die_area_limit     25600.0
set aspect_window      {1.8 2.2}
set top_signal_layer   M7
set pin_layer_sets     {west {M4 M6} east {M4 M6} north {M5 M7} south {M5 M7}}
set chain_count        32
set chain_longest      400

# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------

set die_area_setting [expr {($core_width + 2 * $core_margin_x) * ($core_height + 2 * $core_margin_y)}]
if {$die_area_setting > $die_area_limit} {
    fail [format "settings: die %.1f um2 over %.0f um2" $die_area_setting $die_area_limit]
} else {
    pass [format "settings: core %.3f x %.3f um, die %.1f um2" $core_width $core_height $die_area_setting]
}
if {[lindex [split $signal_layers -] end] ne $top_signal_layer} {
    fail "settings: signal layers $signal_layers end above or below $top_signal_layer"
} else {
    pass "settings: signal layers $signal_layers"
}
if {$pin_layers_ew ne [dict get $pin_layer_sets west] || $pin_layers_ns ne [dict get $pin_layer_sets north]} {
    fail "settings: pin layers $pin_layers_ew and $pin_layers_ns"
} else {
    pass "settings: pin layers $pin_layers_ew (west, east) and $pin_layers_ns (north, south)"
}
set scan_chains 0
dict for {domain range} $scan_domains {
    incr scan_chains [expr {[lindex $range 1] - [lindex $range 0] + 1}]
}
if {$scan_chains != $chain_count || $scan_chain_max > $chain_longest} {
    fail "settings: $scan_chains chains of at most $scan_chain_max flops"
} else {
    pass "settings: $scan_chains chains of at most $scan_chain_max flops"
}

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

set core   [$block getCoreArea]
set die    [$block getDieArea]
set width  [microns [$core dx]]
set height [microns [$core dy]]
set aspect [expr {$width / $height}]
set die_area [expr {[microns [$die dx]] * [microns [$die dy]]}]
if {$aspect < [lindex $aspect_window 0] || $aspect > [lindex $aspect_window 1]} {
    fail [format "outline: core %.2f x %.2f um, aspect %.2f" $width $height $aspect]
} elseif {$die_area > $die_area_limit} {
    fail [format "outline: die %.1f um2 over %.0f um2" $die_area $die_area_limit]
} elseif {abs($width - $core_width) > 1e-3 || abs($height - $core_height) > 1e-3} {
    fail [format "outline: core %.3f x %.3f um, set to %.3f x %.3f um" $width $height $core_width $core_height]
} else {
    pass [format "outline: core %.2f x %.2f um, die %.1f um2, aspect %.2f, long axis west to east" $width $height $die_area $aspect]
}

set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set used [expr {($cell_area + $macro_area) / ($width * $height)}]
if {abs($used - $target_utilization) > $utilization_window} {
    fail [format "utilization: %.1f%% placed, planned %.0f%% within %.0f points" \
        [expr {100 * $used}] [expr {100 * $target_utilization}] [expr {100 * $utilization_window}]]
} else {
    pass [format "utilization: %.1f%% (cells %.0f um2, macros %.0f um2)" [expr {100 * $used}] $cell_area $macro_area]
}

# ------------------------------------------------------------------------------
# Macros: rows, orientation, keep-outs
# ------------------------------------------------------------------------------

set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    set box    [$inst getBBox]
    set edge   [dict get $sram_edge $master]
    set flush  [expr {$edge eq "north" ? [$box yMax] == [$core yMax] : [$box yMin] == [$core yMin]}]
    if {!$flush} {
        fail "macro $name ($master) is not flush with the $edge core edge"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        fail "macro $name has orientation [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
}

# Facing pairs: each MY macro's pin edge looks east, across one channel, at
# the pin edge of an R0 macro of the same row.
foreach {master edge} $sram_edge {
    set row {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $master} {
            lappend row [list [[$inst getBBox] xMin] $inst]
        }
    }
    set row [lsort -integer -index 0 $row]
    set index 0
    foreach entry $row {
        set inst [lindex $entry 1]
        set expected [expr {$index % 2 == 0 ? "MY" : "R0"}]
        if {[$inst getOrient] ne $expected} {
            fail "macro [$inst getName] is [$inst getOrient] at place $index of the $edge row, planned $expected"
        }
        incr index
    }
    pass "macro row $edge: [llength $row] x $master"
}

set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
            [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
            if {[[$inst getMaster] getType] ne "CORE_WELLTAP" && ![string match TAPCELL* [[$inst getMaster] getName]]} {
                incr intruders
                if {$intruders <= 5} {
                    fail "keep-out: [$inst getName] inside the halo of [$macro getName]"
                }
            }
        }
    }
}
if {$intruders == 0} {
    pass "keep-out: no cell inside a macro halo of $macro_halo um"
} elseif {$intruders > 5} {
    fail "keep-out: [expr {$intruders - 5}] more cells inside macro halos"
}

# ------------------------------------------------------------------------------
# Pins: edge and layer
# ------------------------------------------------------------------------------

proc planned_edge {name} {
    switch -regexp -- $name {
        {^w_}                          { return west }
        {^(fclk|fclk_rst_n)$}          { return west }
        {^e_}                          { return east }
        {^(lclk|lclk_rst_n|por_n)$}    { return east }
        {^s_}                          { return south }
        {^cclk_rst_n$}                 { return south }
        {^(test_mode|scan_en|scan_in|scan_out)} { return north }
    }
    return unknown
}

set misplaced 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[$bterm getSigType] in {POWER GROUND}} {
        set layers {}
        foreach pin $pins {
            foreach box [$pin getBoxes] {
                dict set layers [[$box getTechLayer] getName] 1
            }
        }
        if {[dict size $layers] == 0 || [llength [lsearch -all -inline -not -regexp [dict keys $layers] {^M[89]$}]]} {
            fail "supply pin $name on [dict keys $layers], planned on M8 and M9"
            incr misplaced
        } else {
            pass "supply pin $name on [lsort [dict keys $layers]]"
        }
        continue
    }
    set edge [planned_edge $name]
    if {$edge eq "unknown" || [llength $pins] == 0} {
        fail "pin $name has no planned edge or no shape"
        incr misplaced
        continue
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            switch $edge {
                west  { set on_edge [expr {[$box xMin] == [$die xMin]}] }
                east  { set on_edge [expr {[$box xMax] == [$die xMax]}] }
                south { set on_edge [expr {[$box yMin] == [$die yMin]}] }
                north { set on_edge [expr {[$box yMax] == [$die yMax]}] }
            }
            if {!$on_edge || $layer ni [dict get $pin_layer_sets $edge]} {
                incr misplaced
                if {$misplaced <= 5} {
                    fail "pin $name on $layer is not on the $edge edge on [dict get $pin_layer_sets $edge]"
                }
            }
        }
    }
}
if {$misplaced == 0} {
    pass "pins: [llength [$block getBTerms]] ports on their planned edges and layers"
} elseif {$misplaced > 5} {
    fail "pins: [expr {$misplaced - 5}] more misplaced"
}

# ------------------------------------------------------------------------------
# Pins: span along the west and east edges
# ------------------------------------------------------------------------------

# The wide buses take the north and south halves, and the clock, its reset,
# the credits and the up outputs a band of 12 um at the middle.
proc planned_span {name} {
    switch -regexp -- $name {
        {^w_.*credit|^w_cqid|^w_up$|^fclk}   { return centre }
        {^w_(req|data)}                      { return north }
        {^w_io_}                             { return south }
        {^(lclk|lclk_rst_n|por_n|e_up)$}     { return centre }
        {^e_io_}                             { return south }
        {^e_}                                { return north }
    }
    return any
}

set middle      [expr {([microns [$die yMin]] + [microns [$die yMax]]) / 2}]
set centre_band 6.0
set outside     0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set span [planned_span $name]
    if {$span eq "any"} {
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
            switch $span {
                north  { set inside [expr {$y >= $middle + $centre_band}] }
                centre { set inside [expr {abs($y - $middle) <= $centre_band}] }
                south  { set inside [expr {$y <= $middle - $centre_band}] }
            }
            if {!$inside} {
                incr outside
                if {$outside <= 5} {
                    fail [format "pin %s at y %.3f um is outside the %s span of its edge" $name $y $span]
                }
            }
        }
    }
}
if {$outside == 0} {
    pass [format "pins: west and east groups in their halves and the %.0f um centre band" [expr {2 * $centre_band}]]
} elseif {$outside > 5} {
    fail "pins: [expr {$outside - 5}] more outside their span"
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

# A placed database has no signal wire, so this part judges a routed one. The
# wire decoder reports the layer of each path, segment and via in turn.
set top_level [[[$block getTech] findLayer $top_signal_layer] getRoutingLevel]
set above 0
set routed 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr routed
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
            incr above
            break
        }
    }
}
if {$above} {
    fail "routing: $above of $routed routed signal nets reach above $top_signal_layer"
} elseif {$routed} {
    pass "routing: none of $routed routed signal nets reaches above $top_signal_layer"
} else {
    pass "routing: no signal net is routed yet"
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

set synchronisers {}
set handle [open $build_dir/synchronisers.txt]
foreach name [split [string trim [read $handle]] "\n"] {
    dict set synchronisers $name 1
}
close $handle

# The domain of a flop is the clock port its clock pin traces back to, through
# buffers, inverters and clock gates; the cclk mux output counts as cclk.
proc clock_domain {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return none
        }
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
            return none
        }
        set cell [[$driver getInst] getMaster]
        switch -glob [$cell getName] {
            ICG*   { set iterm [[$driver getInst] findITerm CLK] }
            BUF*   -
            HB*    -
            INV*   { set iterm [[$driver getInst] findITerm A] }
            default { return "cclk" }
        }
    }
    return none
}

# What drives a net, seen through the buffers that repair put in and the
# lockup latches that the scan order puts in after the tree: an input port's
# name or a flop's instance name
proc driver_of {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match BUF* $master] || [string match HB* $master]} {
                    set next [[$inst findITerm A] getNet]
                } elseif {[string match DLL* $master]} {
                    set next [[$inst findITerm D] getNet]
                } else {
                    return [$inst getName]
                }
            }
        }
        set net $next
    }
    return none
}

set chains {}
set handle [open $chain_list]
foreach line [split [read $handle] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    lassign $line chain domain position name
    dict lappend chains $chain [list $position $domain $name]
}
close $handle

if {[dict size $chains] != $chain_count} {
    fail "chains: [dict size $chains] listed, planned $chain_count"
}

# The chain list gives names without the escapes that the database keeps
set by_name {}
foreach inst [$block getInsts] {
    dict set by_name [string map {\\ {}} [$inst getName]] $inst
}

set on_chain {}
dict for {chain entries} $chains {
    set entries [lsort -integer -index 0 $entries]
    if {[llength $entries] > $chain_longest} {
        fail "chain $chain: [llength $entries] flops, at most $chain_longest"
    }
    set domains {}
    set previous "scan_in\[$chain\]"
    set broken 0
    foreach entry $entries {
        set name [lindex $entry 2]
        if {![dict exists $by_name $name]} {
            fail "chain $chain: $name is not in the database"
            incr broken
            continue
        }
        set inst [dict get $by_name $name]
        dict set on_chain $name 1
        dict set domains [clock_domain $inst] 1
        if {[dict exists $synchronisers $name]} {
            fail "chain $chain: synchroniser stage $name is on the chain"
        }
        if {[driver_of [[$inst findITerm SI] getNet]] ne $previous} {
            incr broken
        }
        set previous [$inst getName]
    }
    if {[driver_of [[$block findBTerm "scan_out\[$chain\]"] getNet]] ne $previous} {
        incr broken
    }
    if {[dict size $domains] != 1} {
        fail "chain $chain mixes clock domains: [dict keys $domains]"
    }
    if {$broken} {
        fail "chain $chain: $broken links not wired scan_in, SI from QN, to scan_out"
    }
}

set missing 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain [string map {\\ {}} [$inst getName]]]} {
        incr missing
    }
}
if {$missing} {
    fail "chains: $missing scan flops on no chain"
} else {
    pass "chains: [dict size $on_chain] scan flops on [dict size $chains] chains, each in one clock domain"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures} {
    puts "CHECK FLOORPLAN FAIL: $failures"
    exit 1
}
puts "CHECK FLOORPLAN PASS"
