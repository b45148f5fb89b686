# ==============================================================================
# settings_layout.tcl   Flow settings from the clock tree to GDS
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock tree and timing repair
# ------------------------------------------------------------------------------

# Clock wire RC per micrometre of estimated wire (kohm, fF), fitted to the
# extraction of run 004. An M5 estimate (19 ohm/um) was 1.6 times short of the
# extracted resistance on the leaf nets, which the global router keeps on the
# signal layers and so mostly on M2 and M3, and 1.1 times on the trunks. The
# tree is built on the average over all clock wire, and its slew is repaired
# on the leaf figures. The tree's buffers are SLVT, as the insertion limit is
# tight in LVT. Sinks take the narrow-input BUFx8 and BUFx12, since the upper
# levels' slew is set by their pin load.
set clock_wire_resistance  0.0358
set clock_wire_capacitance 0.183
set clock_leaf_resistance  0.0436
set clock_leaf_capacitance 0.179
set clock_buffers          {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer      BUFx16f_ASAP7_75t_SL
set clock_sink_buffer      BUFx8_ASAP7_75t_SL
set clock_cluster_size     8
set clock_cluster_diameter 20

# Clock gate clones (um). A gate is cloned for each cluster of at most
# gate_cluster_size registers within gate_cluster_span in x and y. Each gate
# is sized by its registers, about eight to a leaf buffer of the tree below.
set gate_cluster_size      64
set gate_cluster_span      30
set gate_sizes             {16 ICGx2_ASAP7_75t_L 40 ICGx3_ASAP7_75t_L 64 ICGx4_ASAP7_75t_L}

# Loads that the cclk root buffer may take over from the levels below it, and
# the distance from the median of the cclk registers that no cclk register
# stands beyond (um, Manhattan)
set cclk_root_fanout       12
set cclk_register_reach    50

# Early branches off the tree (ps, um): register-file clock pins lead their
# register mean (wclk for the write pins' hold, rclk by less, to stay inside
# the register spread), and the forwarded clock's port buffer leads the cclk
# mean by its own delay. A micrometre of new wire on a tree net weighs as much as
# branch_wire_cost ps off the target. The delay guess serves the first pass.
set branch_buffer          BUFx12_ASAP7_75t_SL
set branch_passes          3
set branch_wire_cost       0.5
set branch_tap_cost        20
set sram_clock_lead        {fclk 40 lclk 20}
set sram_buffer_offset     1.5
set branch_delay_guess     60
set forward_lead           20

# Balance of the built tree (ps, um). A clock gate, a leaf buffer or a
# register-file branch whose sinks are further than the tolerance from their
# target moves its input to the net that suits it best, if that gains at
# least the given figure. A micrometre of new wire is taken to add
# clock_balance_wire_delay ps and weighs clock_balance_wire_cost ps in the
# choice, and each load already added to a net weighs clock_balance_load_cost.
# Nets whose driver switches slower than clock_balance_slew take no new load.
set clock_balance_tolerance   12
set clock_balance_gain        8
set clock_balance_distance    30
set clock_balance_wire_delay  0.2
set clock_balance_wire_cost   0.3
set clock_balance_load_cost   6
set clock_balance_slew        35
# A net takes at most clock_balance_net_loads moved units in a round, as
# four clock gate clones on one delay buffer's net took it to 97 ps (run 017).
# A move whose new net reads a clock pin over clock_balance_slew_limit on
# global wires goes back (ps), at the specification's limit.
set clock_balance_net_loads   1
set clock_balance_slew_limit  60

# A leaf buffer further than this from the centre of its registers moves
# there (um).
set clock_leaf_offset         6

# Slew target of every clock-tree pin at the slow corner (ps), kept under the
# specification's 60 ps for the change from estimate to extraction, and the
# sizes that a driver above it climbs (any Vt flavour)
set clock_slew_target      50
set clock_slew_rounds      6
set clock_wire_slew_share  0.6
set clock_repeater         BUFx12f_ASAP7_75t_SL
set clock_cell_ladders {
    {BUFx2 BUFx4 BUFx8 BUFx12 BUFx12f BUFx16f BUFx24}
    {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
    {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8}
    {SDFHx1 SDFHx2 SDFHx3 SDFHx4}
}

# Slew target of a clock wire from a fast buffer on global wires (ps). Such
# wires of run 022 came out of detailed routing up to 1.34 times slower
# (clock_repeater_28/A, 46.9 to 62.8 ps), and 60 ps over 1.34 is 44.
set clock_wire_slew_target 44

set setup_margin           0
set hold_margin            10
# Hold margin of the south outputs, repaired at the fast corner alone (ps)
set south_hold_margin      20

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Detailed routing starts only when global routing leaves both setup and
# hold within this of met (ps).
set route_slack_limit      20

# Slew and capacitance margin of the repair on global wires (%). Run 004 left
# 49 pins over the 320 ps limit at SS after detailed routing without a
# margin, and run 014 seven with 10%, up to 327.9 ps: a 35-load net of
# 18 x 45 um and a two-pin net of 120 um from a BUFx3. A wire length limit of
# 100 um (run 017) put 1,976 buffers on 1,723 nets, below the length that
# the resizer takes to lower delay (RSZ-0065: 151 um), and cost 21 minutes.
# With 20%, run 022 left 19 pins over at FF on one 102-load net. Its routed
# nets read at FF up to 1.47 times their global-route slew at SS (net9210,
# 70 loads, 211.5 to 311.9 ps), so the margin keeps 320 ps at that rise.
set route_slew_margin      35
set rcx_rules              $platform_dir/rcx_patterns.rules

# ------------------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------------------

set gds_files          {}
foreach vt $vt_tags {
    lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}

# The kit has no layout of the register files, so the GDS holds them as
# empty cells, which the DRC and LVS decks treat as black boxes.
set black_box_pattern  [join $sram_masters |]
