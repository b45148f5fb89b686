# ==============================================================================
# settings.tcl   Flow settings of lifford_ord, by stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Design and kit
# ------------------------------------------------------------------------------

set design        lifford_ord
set build_dir     [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
set flow_home     [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir  $flow_home/platforms/asap7
set lib_dir       $platform_dir/lib/NLDM
set lef_dir       $platform_dir/lef
set threads       [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# LVT comes first: it gives the flops, the clock gates and the clock buffers.
set vt_tags       {L R SL}
set vt_names      {L LVT R RVT SL SLVT}

set tech_lef      $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs     {}
foreach vt $vt_tags {
    lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Slow and fast corners of every Vt flavour
proc corner_libs {corner} {
    global lib_dir vt_tags vt_names
    set libs {}
    foreach vt $vt_tags {
        set name [dict get $vt_names $vt]
        foreach group {AO OA SIMPLE} {
            lappend libs $lib_dir/asap7sc7p5t_${group}_${name}_${corner}_nldm_211120.lib.gz
        }
        lappend libs $lib_dir/asap7sc7p5t_INVBUF_${name}_${corner}_nldm_220122.lib.gz
        lappend libs $lib_dir/asap7sc7p5t_SEQ_${name}_${corner}_nldm_220123.lib
    }
    return $libs
}
set slow_libs     [corner_libs SS]
set fast_libs     [corner_libs FF]

source [file join [file dirname [info script]] sram.tcl]

# Weak cells crowd the pins, and scan flops and clock gates are placed by the
# flow itself. DFFHQx4 has no scan twin, so every flop must map to DFFHQN.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# ABC may take any flavour, as the cells have one layout: it keeps RVT off
# the critical paths and SLVT on them. The SLVT share is checked against the
# specification's limit.
set synth_vt           {L R SL}
set synth_period_ps    909
set synth_max_slvt_pct 32
set synchroniser_modules {ord_sync}
set clock_cells_map    flow/clock_cells.v
set tie_low            {TIELOx1_ASAP7_75t_L L}
set tie_high           {TIEHIx1_ASAP7_75t_L H}
set port_buffer        {BUFx2_ASAP7_75t_L A Y}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set site               asap7sc7p5t

# Width and height are kept to multiples of these steps, so that rows, the M4
# pin grid of the macros (0.048 um) and the site grid all line up at the edges.
set core_step_x        0.432
set core_step_y        2.160

# A margin between die and core keeps the vias of the outer rails inside the
# die. It holds the same grids.
set core_margin_x      0.432
set core_margin_y      2.160

# The core is fixed at RTL freeze: the frozen netlist at 54% with an 18.4%
# allowance for the clock tree and repair, on the row and pin grids above.
set core_width         222.480
set core_height        110.160

set macro_channel      12.0
set macro_halo         1.08
set tap_cell           TAPCELL_ASAP7_75t_R
set tap_distance       25

set pin_layers_ew      {M4 M6}
set pin_layers_ns      {M5 M7}
set pin_depth          0.240

# Scan swap: plain flop and its scan twin of the same drive
set scan_masters {
    DFFHQNx1_ASAP7_75t_L  SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L  SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L  SDFHx3_ASAP7_75t_L
}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set rail_width         0.018

# Straps: width, spacing, pitch and offset (um). M5 and M6 carry the buses,
# and their straps take about 7% and 14% of the tracks, twice as many as at a
# 10.8 um pitch. With the wider macro straps, that took the estimated drop
# below M7 at the south register files from 27 mV to 10 mV. M7 is nearly free
# of signals, and its straps keep to the deck's 0.64 um width limit at twice
# the pitch of the layers around it. M8 and M9 carry power only, at the 2 um
# width limit of the kit's deck.
set core_straps {
    M5  {0.120  0.072   5.400  2.700}
    M6  {0.288  0.096   5.400  2.700}
    M7  {0.544  0.160   2.700  1.350}
    M8  {2.000  0.700   5.400  2.700}
    M9  {2.000  0.700   5.400  2.700}
}
set sram_strap      {0.216  0.072   2.160  1.000}

# Supply bumps of the parent, for the sign-off feed points: micro-bumps 27 um
# apart along a row and 54 um between rows, so that each rail has a bump every
# 54 um in both directions. Each pad is taken as a 16 um square.
set bump_layer       M9
set bump_pitch_x     27.0
set bump_pitch_y     54.0
set bump_pad         16.0
set bump_point_step  3.2

# The extraction rules' resistance of the power layers at their minimum
# width, which the platform leaves at zero (kohm/um, as set_layer_rc takes it)
set m8_resistance      8.4e-3
set m9_resistance      8.9e-3

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set place_density      0.62
set signal_layers      M2-M7
set clock_layers       M4-M7
set route_adjustment   0.25
set scan_chain_max     400

# Chain ranges per domain. A domain's ranges must match the scan port budgets.
set scan_domains {
    fclk  {0 9}
    lclk  {10 29}
    cclk  {30 31}
}
