# ==============================================================================
# eco_reroute_round.tcl   One round of the ECO route repair, on its scratch copy
# ==============================================================================

# Run by eco_reroute.tcl. ECO_HELD is the scratch copy in which only
# the routed and partner nets are regular; ECO_ROUTED is written.

source flow/settings.tcl
source flow/settings_layout.tcl
set_thread_count $threads

read_db $::env(ECO_HELD)
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $::env(ECO_DRC) -verbose 1 -single_step_dr

# drt::step_dr size offset maze_iterations drc_cost marker_cost
# fixed_shape_cost marker_decay ripup_mode follow_guide. Rip-up mode 3 routes
# only nets without wire and keeps the others (on run 020's scratch route,
# 857 of 858 wires came back unchanged), and checks every region; mode 0
# rips up and reroutes only the nets of a marker. The costs are the router's
# defaults, and the offsets vary so that a marker on a region's edge falls
# inside another. The passes end at no violation, or when three in a row
# gain nothing: on run 020's database six end-of-line keep-outs against
# register-file pins of held nets stayed from the fifth pass on.
drt::step_dr 7 0 3 8 0 8 0.8 3 true
set drvs [drt::detailed_route_num_drvs]
puts "eco route repair: incremental pass, $drvs violations"
set best $drvs
set stale 0
set pass 0
foreach {offset marker_cost} {-2 32 -5 32 0 32 -1 64 -3 64 -4 64 -6 64 -2 128 -5 128 0 128 -1 256 -3 256} {
    if {$drvs == 0 || $stale >= 3} {
        break
    }
    incr pass
    drt::step_dr 7 $offset 8 8 $marker_cost 8 0.8 0 true
    set drvs [drt::detailed_route_num_drvs]
    puts "eco route repair: pass $pass (offset $offset, marker cost $marker_cost), $drvs violations"
    if {$drvs < $best} {
        set best $drvs
        set stale 0
    } else {
        incr stale
    }
}
drt::step_end
write_db $::env(ECO_ROUTED)
