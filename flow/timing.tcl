# ==============================================================================
# timing.tcl   Placed timing of one mode at the slow corner
# ==============================================================================

source flow/settings.tcl
set_thread_count $threads

read_db $build_dir/placed.odb
foreach lib [concat $slow_libs $sram_libs] {
    read_liberty $lib
}
source flow/constraints.tcl
source $platform_dir/setRC.tcl
estimate_parasitics -placement

set report $build_dir/reports/timing_$mode.txt
file delete $report

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Every endpoint must be timed. The reset pins carry a maximum delay, and the
# forwarded clock's own port carries no data: OpenSTA lists that port as an
# output without delay and as an unconstrained endpoint, and only clock
# sources are let pass here.
check_setup -verbose >> $report
set sources {}
foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
        lappend sources [get_full_name $pin]
    }
}
set untimed {}
foreach problem [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    foreach object [lrange $problem 1 end] {
        if {$object ni $sources} {
            lappend untimed "[lindex $problem 0] $object"
        }
    }
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

report_tns -digits 1 >> $report
report_wns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report

set handle [open $report a]
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
foreach clock $clocks {
    set ends [find_timing_paths -to [get_clocks $clock] -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set tns 0.0
    foreach end $ends {
        set tns [expr {$tns + [$end slack]}]
    }
    set worst [find_timing_paths -to [get_clocks $clock] -path_delay max -sort_by_slack]
    set wns [expr {[llength $worst] ? [[lindex $worst 0] slack] : 0.0}]
    set line [format "clock %-7s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d" \
        $clock [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] [llength $ends]]
    puts $line
    puts $handle $line
}
close $handle

# ------------------------------------------------------------------------------
# Worst paths by clock pair
# ------------------------------------------------------------------------------

foreach launch $clocks {
    foreach capture $clocks {
        if {[llength [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max]]} {
            report_checks -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
                -fields {fanout capacitance slew} -digits 1 >> $report
        }
    }
}
report_checks -path_delay min -group_path_count 5 -format end -digits 1 >> $report

if {[llength $untimed]} {
    error "constraints of $mode leave logic untimed: [lrange $untimed 0 9]"
}
