# ==============================================================================
# floorplan.tcl   Outline, macros, rows, pins and scan swap
# ==============================================================================

source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
    read_lef $lef
}
foreach lib [concat $slow_libs $sram_libs] {
    read_liberty $lib
}
read_verilog $build_dir/synth.v
link_design $design

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------------------
# Core size
# ------------------------------------------------------------------------------

set synchronisers {}
set handle [open $build_dir/synchronisers.txt]
foreach name [split [string trim [read $handle]] "\n"] {
    dict set synchronisers $name 1
}
close $handle

proc master_area {master} {
    global dbu
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set cell_area  0.0
set macro_area 0.0
set scan_area  0.0
set flops      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[dict exists $scan_masters [$master getName]]} {
        incr flops
        if {![dict exists $synchronisers [string map {\\ {}} [$inst getName]]]} {
            set twin [[ord::get_db] findMaster [dict get $scan_masters [$master getName]]]
            set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
        }
    }
}

# The outline is a constant of the floorplan. Its fill by the scan netlist is
# reported, and the routed utilization is judged by check-cells.
foreach {name step} [list core_width $core_step_x core_height $core_step_y] {
    set size [set $name]
    if {abs($size / $step - round($size / $step)) > 1e-6} {
        error "$name $size um is off its $step um grid"
    }
}
set core_area [expr {$core_width * $core_height}]

puts [format "Synthesised cells   %10.1f um2 (%d flops, %d synchroniser stages)" $cell_area $flops [dict size $synchronisers]]
puts [format "Scan swap           %10.1f um2" $scan_area]
puts [format "Macros              %10.1f um2" $macro_area]
puts [format "Core                %10.1f um2, %.3f x %.3f um (%.2f:1)" $core_area \
    $core_width $core_height [expr {$core_width / $core_height}]]
puts [format "Scan netlist fill   %10.1f%%" [expr {100 * ($cell_area + $scan_area + $macro_area) / $core_area}]]

set die_width  [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Each row stands flush with its core edge in facing pairs, MY then R0, so
# that the two pin edges share one channel and the backs of neighbouring pairs
# abut. The rows are centred on the core.
foreach {master edge} $sram_edge {
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend names [$inst getName]
        }
    }
    set instances [lmap name [lsort -dictionary $names] {$block findInst $name}]
    if {[llength $instances] != [dict get $sram_count $master]} {
        error "$master: [llength $instances] instances, [dict get $sram_count $master] planned"
    }

    set width  [expr {double([[[lindex $instances 0] getMaster] getWidth]) / $dbu}]
    set height [expr {double([[[lindex $instances 0] getMaster] getHeight]) / $dbu}]
    set pairs  [expr {[llength $instances] / 2}]
    set single [expr {[llength $instances] % 2}]
    set row_width [expr {$pairs * (2 * $width + $macro_channel) + $single * ($width + $macro_channel)}]
    set x [expr {$core_margin_x + $core_step_x * round(($core_width - $row_width) / 2 / $core_step_x)}]
    set y [expr {$edge eq "north" ? $core_margin_y + $core_height - $height : $core_margin_y}]

    set index 0
    foreach inst $instances {
        if {$index % 2 == 0} {
            set orientation MY
            set location [list $x $y]
            set x [expr {$x + $width + $macro_channel}]
        } else {
            set orientation R0
            set location [list $x $y]
            set x [expr {$x + $width}]
        }
        place_macro -macro_name [$inst getName] -location $location -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        puts [format "%-6s %-4s %8.3f %8.3f  %s" $edge $orientation {*}$location [$inst getName]]
        incr index
    }
}

# ------------------------------------------------------------------------------
# Macro checks
# ------------------------------------------------------------------------------

set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro [$inst getName] lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        error "macro [$inst getName] has orientation [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
        error "macro [$inst getName] is not fixed"
    }
    if {[$box yMin] % round(0.048 * $dbu) != 0} {
        error "macro [$inst getName] has its pins off the M4 tracks"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst &&
            [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "macros [$inst getName] and [$other getName] overlap"
        }
    }
}

# ------------------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Each group is spread evenly over its span of the edge, in the order listed,
# bus bits in ascending order, alternating between the edge's two layers.
proc ports_of {names} {
    set ports {}
    foreach name $names {
        set bits {}
        set pattern [format {^%s(\[[0-9]+\])?$} $name]
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[regexp $pattern [$bterm getName]]} {
                lappend bits [$bterm getName]
            }
        }
        if {![llength $bits]} {
            error "no port $name"
        }
        lappend ports {*}[lsort -dictionary $bits]
    }
    return $ports
}

proc place_group {edge from to names} {
    global block dbu die_width die_height pin_layers_ew pin_layers_ns pin_depth placed
    set ports [ports_of $names]
    set layers [expr {$edge in {west east} ? $pin_layers_ew : $pin_layers_ns}]
    set step [expr {($to - $from) / [llength $ports]}]
    set widest 0.0
    foreach layer $layers {
        set tech_layer [[$block getTech] findLayer $layer]
        set widest [expr {max($widest, double([$tech_layer getPitch]) / $dbu)}]
    }
    puts [format "%-5s %8.3f to %8.3f  %4d pins, step %.3f um, room for %d" \
        $edge $from $to [llength $ports] [expr {abs($step)}] [expr {int(abs($to - $from) / $widest)}]]
    if {abs($step) < $widest} {
        error "$edge: [llength $ports] pins do not fit from $from to $to at a pitch of $widest um"
    }
    set index 0
    foreach port $ports {
        set layer [lindex $layers [expr {$index % 2}]]
        set tech_layer [[$block getTech] findLayer $layer]
        set tracks [$block findTrackGrid $tech_layer]
        set pattern [expr {$edge in {west east} ? [$tracks getGridPatternY 0] : [$tracks getGridPatternX 0]}]
        lassign $pattern offset count pitch
        set offset [expr {double($offset) / $dbu}]
        set pitch  [expr {double($pitch) / $dbu}]
        set width  [expr {double([$tech_layer getWidth]) / $dbu}]
        set along  [expr {$from + ($index + 0.5) * $step}]
        set along  [expr {$offset + $pitch * round(($along - $offset) / $pitch)}]
        switch $edge {
            west  { set location [list [expr {$pin_depth / 2}] $along]; set size [list $pin_depth $width] }
            east  { set location [list [expr {$die_width - $pin_depth / 2}] $along]; set size [list $pin_depth $width] }
            south { set location [list $along [expr {$pin_depth / 2}]]; set size [list $width $pin_depth] }
            north { set location [list $along [expr {$die_height - $pin_depth / 2}]]; set size [list $width $pin_depth] }
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size -placed_status
        dict set placed $port 1
        incr index
    }
}

set placed {}
set middle  [expr {$die_height / 2}]
set centre  6.0
set top     [expr {$die_height - $core_margin_y}]
set right   [expr {$die_width - 1}]

place_group west $top [expr {$middle + $centre}] \
    {w_req_valid w_req w_data_valid w_data}
place_group west [expr {$middle + $centre}] [expr {$middle - $centre}] \
    {fclk fclk_rst_n w_req_credit w_io_credit_p w_io_credit_np w_io_credit_cpl w_flag_credit w_cqid_valid w_cqid w_cqid_drop w_up}
place_group west [expr {$middle - $centre}] $core_margin_y \
    {w_io_valid w_io_flag w_io_hdr w_io_data}

place_group east $top [expr {$middle + $centre}] \
    {e_req_valid e_req_ready e_req e_data_valid e_data_ready e_data_uqid e_data_bogus e_data e_rsp_valid e_rsp_ready e_rsp e_rdone_valid e_rdone_cqid}
place_group east [expr {$middle + $centre}] [expr {$middle - $centre}] \
    {lclk lclk_rst_n por_n e_up}
place_group east [expr {$middle - $centre}] $core_margin_y \
    {e_io_valid e_io_ready e_io_credit_p e_io_credit_np e_io_credit_cpl e_io_hdr e_io_data}

place_group south 1 $right \
    {s_awvalid s_awready s_awaddr s_wvalid s_wready s_wdata s_wstrb s_bvalid s_bready s_bresp s_arvalid s_arready s_araddr s_rvalid s_rready s_rdata s_rresp s_irq s_cclk cclk_rst_n}
place_group north 1 $right \
    {test_mode scan_en scan_in scan_out}

foreach bterm [$block getBTerms] {
    if {![dict exists $placed [$bterm getName]]} {
        error "port [$bterm getName] has no place in the pin plan"
    }
}

# ------------------------------------------------------------------------------
# Scan swap
# ------------------------------------------------------------------------------

source flow/scan_swap.tcl

write_db $build_dir/floorplan.odb
