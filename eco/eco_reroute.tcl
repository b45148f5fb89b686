# ==============================================================================
# eco_reroute.tcl   Repair of the ECO's routed nets against the nets beside them
# ==============================================================================

# eco_route.tcl routes the changed nets with every other net held as special
# wiring. The router keeps plain spacing to special shapes, but neither
# corner spacing nor the end-of-line rules, and run 020's sign-off found 183
# such LEF rule markers between routed and held nets. Each round here checks
# the routed nets' extent with drt::check_drc, keeps the routed nets and the
# held nets that share a marker with them (partners) as regular nets with
# their wires in a scratch copy, and lets the router repair the markers
# (eco_reroute_round.tcl). The wires of the routed and partner nets are
# then spliced back, and every other net is compared unchanged.

source flow/settings.tcl

foreach name {ECO_IN ECO_OUT ECO_NETS ECO_SCRATCH} {
    if {![info exists ::env($name)]} {
        error "eco route repair: $name is not set"
    }
}
set eco_in      $::env(ECO_IN)
set eco_out     $::env(ECO_OUT)
set eco_nets    $::env(ECO_NETS)
set eco_scratch $::env(ECO_SCRATCH)
set eco_dir     [file rootname $eco_out]_reroute
file delete -force $eco_dir
file mkdir $eco_dir
set helper      [list openroad -python -no_splash -exit eco/eco_reroute.py]
set splicer     [list openroad -python -no_splash -exit eco/eco_route.py splice]
set router      [list openroad -no_init -no_splash -threads $threads -exit eco/eco_reroute_round.tcl]

# Each round takes about 20 minutes at 8 threads on run 020's database.
set rounds 2

proc pairs {file} {
    # Markers on a routed or partner net that name two nets
    set count 0
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
        if {[regexp -all {net:} $line] > 1} {
            incr count
        }
    }
    close $handle
    return $count
}

set partners $eco_dir/partners.txt
close [open $partners w]
set current $eco_in
set summary {}
for {set round 1} {$round <= $rounds + 1} {incr round} {
    exec {*}$helper markers $current $eco_nets $partners $eco_dir/markers_$round.txt $eco_dir \
        >@ stdout 2>@ stderr
    set found [pairs $eco_dir/markers_$round.txt]
    set handle [open $partners]
    set after [llength [lsearch -all -not [split [read $handle] "\n"] ""]]
    close $handle
    lappend summary "check $round: $found markers between two nets on routed or partner nets, $after partner nets"
    if {$round > $rounds || $found == 0} {
        break
    }
    # From the second round on, markers between nets that were regular in
    # the round before steer the router (eco_reroute.py, hold_near).
    set steer [expr {$round > 1 ? "$eco_dir/markers_$round.txt" : "-"}]
    if {$round > 1} {
        file copy -force $eco_dir/spliced_[expr {$round - 1}].txt $steer.regular
    }
    exec {*}$helper hold_near $current $eco_nets $partners $eco_scratch $eco_dir/held_$round.odb $steer \
        >@ stdout 2>@ stderr
    exec env ECO_HELD=$eco_dir/held_$round.odb ECO_ROUTED=$eco_dir/routed_$round.odb \
        ECO_DRC=$eco_dir/route_drc_$round.rpt {*}$router >@ stdout 2>@ stderr
    # The routed and partner nets are spliced; every other net, the special
    # nets and the placement are compared unchanged.
    set handle [open $eco_nets]
    set names "[string trim [read $handle]]\n"
    close $handle
    set handle [open $partners]
    append names "[string trim [read $handle]]\n"
    close $handle
    set handle [open $eco_dir/spliced_$round.txt w]
    puts -nonewline $handle $names
    close $handle
    exec {*}$splicer $current $eco_dir/spliced_$round.txt $eco_dir/routed_$round.odb \
        $eco_dir/round_$round.odb $eco_dir/splice_$round.rpt >@ stdout 2>@ stderr
    file delete $eco_dir/held_$round.odb
    set current $eco_dir/round_$round.odb
}
file copy -force $current $eco_out

set handle [open $eco_dir/eco_reroute.rpt w]
puts $handle [join $summary "\n"]
close $handle
puts "eco route repair:\n  [join $summary "\n  "]"
