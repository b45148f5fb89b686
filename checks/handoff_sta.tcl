# ==============================================================================
# handoff_sta.tcl   Hand-off views read in plain OpenSTA
# ==============================================================================

# The mode comes from MODE, the corner from CORNER (SS by default). The views
# and the SDC can be pointed elsewhere through HANDOFF_DIR and HANDOFF_SDC.
source flow/settings.tcl
set mode      $::env(MODE)
set corner    [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set views_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$build_dir/views"}]
set sdc       [expr {[info exists ::env(HANDOFF_SDC)] ? $::env(HANDOFF_SDC) : "$views_dir/${design}_$mode.sdc"}]
set netlist   $views_dir/$design.v
set spef      $views_dir/$design.spef
set failures  0

proc fail {text} {
    global failures
    puts "FAIL  $text"
    incr failures
}

proc pass {text} {
    puts "ok    $text"
}

proc verdict {} {
    global failures mode corner
    if {$failures} {
        puts "HANDOFF STA $mode $corner FAIL: $failures"
        exit 1
    }
    puts "HANDOFF STA $mode $corner PASS"
    exit 0
}

# Runs one step with its messages captured and printed, and returns the
# warnings among them. A step that stops is a failure of the check.
proc warnings_of {step script} {
    sta::redirect_string_begin
    set code [catch {uplevel 1 $script} result]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$code} {
        fail "$step stopped: $result"
        verdict
    }
    return [lsearch -all -inline -regexp [split $text "\n"] {^Warning|^\[WARNING}]
}

proc report_warnings {step warnings} {
    if {[llength $warnings]} {
        fail "$step: [llength $warnings] warnings, first: [lindex $warnings 0]"
    } else {
        pass "$step: no warning"
    }
}

foreach file [list $netlist $spef $sdc] {
    if {![file exists $file]} {
        fail "$file is missing"
        verdict
    }
}

# ------------------------------------------------------------------------------
# Libraries and netlist
# ------------------------------------------------------------------------------

# The kit puts timing groups on some output ports, which OpenSTA reports and
# ignores.
suppress_msg 1212
foreach lib [concat [corner_libs $corner] $sram_libs] {
    read_liberty $lib
}
read_verilog $netlist
report_warnings "netlist" [warnings_of "netlist" {link_design $design}]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

report_warnings "SPEF [file tail $spef]" [warnings_of "SPEF" {read_spef $spef}]

# Every driver with a load must be annotated. Drivers without a load (unread
# macro outputs, unused input bits) may be missing from the SPEF.
proc net_of {pin} {
    if {[$pin is_top_level_port]} {
        return [[$pin term] net]
    }
    return [$pin net]
}

proc pin_count {net} {
    set count 0
    set iterator [$net connected_pin_iterator]
    while {[$iterator has_next]} {
        $iterator next
        incr count
    }
    $iterator finish
    return $count
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing {}
set section ""
foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line -> partial]} {
        set section [expr {$partial eq "" ? "full" : "partial"}]
    } elseif {$section ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            fail "annotation report: unknown pin $name"
            continue
        }
        set net [net_of $pin]
        if {$net ne "NULL" && ($section eq "partial" || [pin_count $net] > 1)} {
            lappend missing $name
        }
    }
}
if {$section eq ""} {
    fail "annotation report: no summary line"
} elseif {[llength $missing]} {
    fail "SPEF: [llength $missing] loaded drivers without parasitics, first [lrange $missing 0 4]"
} else {
    pass "SPEF: every loaded net annotated"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

report_warnings "SDC [file tail $sdc]" [warnings_of "SDC" {read_sdc $sdc}]

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_text [sta::redirect_string_end]
puts -nonewline $setup_text

# The forwarded clock leaves on s_cclk, where it is the source of a generated
# clock and no data endpoint, so that port alone is not counted. In shift the
# SDC holds every clock gate's SE low against the scan enable, which OpenSTA
# reports once for each gate.
set findings {}
set forwarded {}
set gates_held 0
set warning ""
foreach line [split $setup_text "\n"] {
    if {[regexp {^Warning 1521: .* on pin (\S+)/SE\.$} $line -> gate] &&
        [string match "ICG*" [get_property [get_cells $gate] ref_name]]} {
        incr gates_held
        set warning ""
    } elseif {[regexp {^Warning( \d+)?: (.*)$} $line -> number warning]} {
        dict set findings $warning {}
    } elseif {$warning ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
        set pin [sta::find_pin $name]
        if {[string match "*unconstrained endpoint*" $warning] && $pin ne "NULL" && [sta::is_clock_src $pin]} {
            lappend forwarded $name
            continue
        }
        dict lappend findings $warning $name
    }
}
set clean 1
dict for {warning names} $findings {
    if {[llength $names] || ![string match "*unconstrained endpoint*" $warning]} {
        fail "check_setup: $warning [lrange $names 0 4]"
        set clean 0
    }
}
if {$clean} {
    pass "check_setup: no unconstrained endpoint, unclocked register, loop or clock fault"
    pass "check_setup: not counted, clock port $forwarded and $gates_held clock gates held open"
}

# ------------------------------------------------------------------------------
# Slack as read
# ------------------------------------------------------------------------------

puts [format "worst setup slack %.1f ps, worst hold slack %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

verdict
