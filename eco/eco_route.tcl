# ==============================================================================
# eco_route.tcl   Route the changed nets of an ECO alone
# ==============================================================================

source flow/settings.tcl
source flow/settings_layout.tcl
set_thread_count $threads

foreach name {ECO_IN ECO_OUT ECO_NETS} {
    if {![info exists ::env($name)]} {
        error "eco route: $name is not set"
    }
}
set eco_in   $::env(ECO_IN)
set eco_out  $::env(ECO_OUT)
set eco_nets $::env(ECO_NETS)
set eco_dir  [file rootname $eco_out]_route
file mkdir $eco_dir
set helper   [list openroad -python -no_splash -exit eco/eco_route.py]

# ------------------------------------------------------------------------------
# Scratch database with the other nets held
# ------------------------------------------------------------------------------

# The router reroutes untouched nets around a change, and a whole-die pass
# stopped on pins of untouched nets (DRT-1231). Every other net therefore
# becomes special in a scratch copy, with its shapes as fixed special wires,
# so that only the listed nets are routed there.
# Nets whose wires lie on a pin of a listed net join the list, round by round.
set net_list $eco_dir/nets.txt
file copy -force $eco_nets $net_list
for {set round 0} {1} {incr round} {
    if {![catch {exec {*}$helper hold $eco_in $net_list $eco_dir/held.odb >@ stdout 2>@ stderr} message options]} {
        break
    }
    set code [dict get $options -errorcode]
    if {[lindex $code 0] ne "CHILDSTATUS" || [lindex $code 2] != 3 || $round >= 4} {
        error "eco route: $message"
    }
}
set eco_nets $net_list
read_db $eco_dir/held.odb

# ------------------------------------------------------------------------------
# Global and detailed route
# ------------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# pin_access is left out: writing its access points back crashed in
# odb::dbITerm::setAccessPoint on the terminals of the special nets. The
# global router then takes pin centres, and the detailed router computes
# its own access.
global_route -congestion_report_file $eco_dir/congestion.rpt -verbose

# On run 019's database the router stood at 9 to 15 end-of-line keep-out
# markers from its 7th iteration on, against held wires that it cannot move,
# so it stops after 30.
detailed_route -output_drc $eco_dir/route_drc.rpt -droute_end_iter 30 -verbose 1

# End-of-line and corner markers against held wiring are let stand here, so
# that the run reaches finish and sign-off, which judge them. In run 020
# sign-off's routing and DRC checks failed on such markers at the rerouted
# nets (signoff/pending). Any other violation stops the ECO.
set accepted {Lef58EolKeepOut eolKeepOut Lef58SpacingEndOfLine EOL {Corner Spacing}}
set violations {}
if {[file exists $eco_dir/route_drc.rpt]} {
    set handle [open $eco_dir/route_drc.rpt]
    foreach {line kind} [regexp -all -inline -line {^\s*violation type:\s*(.*\S)\s*$} [read $handle]] {
        dict incr violations $kind
    }
    close $handle
}
puts "eco route: detailed route left [expr {[llength $violations] ? $violations : "no violation"}]"
write_db $eco_dir/routed.odb
dict for {kind count} $violations {
    if {$kind ni $accepted} {
        error "eco route: detailed route left $count violations of $kind, see $eco_dir/route_drc.rpt"
    }
}

# ------------------------------------------------------------------------------
# Splice and check
# ------------------------------------------------------------------------------

# The routed nets' wires are copied into the input database, and every held
# net's decoded wire is compared before and after on the written result.
exec {*}$helper splice $eco_in $eco_nets $eco_dir/routed.odb $eco_out $eco_dir/eco_route.rpt \
    >@ stdout 2>@ stderr

# The router checks plain spacing to the special shapes, but neither corner
# spacing nor end-of-line keep-out, so drt::check_drc runs on the spliced
# database around the placed cells. A short on a routed net fails the
# script. Its other markers on routed nets are counted, and fail it only
# under ECO_MARKER_LIMIT; sign-off's routing check judges them.
set check_margin 1.0
exec {*}$helper check $eco_out $eco_nets $eco_dir/check_drc.rpt $eco_dir/markers.txt $check_margin \
    >@ stdout 2>@ stderr
set handle [open $eco_dir/markers.txt]
set marker_lines [split [string trim [read $handle]] "\n"]
close $handle
set markers [llength $marker_lines]
set shorts  [llength [lsearch -all $marker_lines Short*]]

set handle [open $eco_dir/eco_route.rpt a]
puts $handle ""
puts $handle [format "%-28s %s" "router violations" $violations]
puts $handle [format "%-28s %s" "check_drc on routed nets" $markers]
puts $handle [format "%-28s %s" "shorts among them" $shorts]
close $handle
puts "eco route: $violations violations, $markers check_drc markers on routed nets ($shorts shorts),\
    report in $eco_dir/eco_route.rpt"

if {$shorts} {
    error "eco route: $shorts shorts on routed nets in check_drc, see $eco_dir/check_drc.rpt"
}

if {[info exists ::env(ECO_MARKER_LIMIT)] && $markers > $::env(ECO_MARKER_LIMIT)} {
    error "eco route: $markers check_drc markers on routed nets, over ECO_MARKER_LIMIT, see $eco_dir/check_drc.rpt"
}
