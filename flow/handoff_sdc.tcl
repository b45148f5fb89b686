# ==============================================================================
# handoff_sdc.tcl   Mode constraints with resolved port references
# ==============================================================================

source flow/settings.tcl
source flow/settings_layout.tcl
set_thread_count $threads

set mode $::env(MODE)
set views_dir $build_dir/views
file mkdir $views_dir

# ------------------------------------------------------------------------------
# Layout at every corner
# ------------------------------------------------------------------------------

# The reference register of each budget must sit near its clock's mean at
# every corner, so all three are loaded. The kit's extraction rules have one
# corner, and the one SPEF serves all three.
read_db $build_dir/final.odb
set corners {ss SS tt TT ff FF}
define_corners {*}[dict keys $corners]
suppress_message STA 1212

# The kit's FF views differ from SS in the arcs of a few XOR, XNOR and half
# adder cells, which OpenSTA reports. No clock path passes through them.
suppress_message STA 1111
dict for {corner tag} $corners {
    foreach lib [concat [corner_libs $tag] $sram_libs] {
        read_liberty -corner $corner $lib
    }
}
foreach corner [dict keys $corners] {
    read_spef -corner $corner $build_dir/final.spef
}

set ::clock_tree_built 1
source flow/constraints.tcl

# ------------------------------------------------------------------------------
# Mode SDC with its included files
# ------------------------------------------------------------------------------

proc source_lines {file} {
    set handle [open $file]
    set lines [split [read $handle] "\n"]
    close $handle
    return $lines
}

set sdc_lines {}
foreach line [source_lines constraints/${design}_$mode.sdc] {
    if {[regexp {^source (constraints/\S+\.sdc)$} $line -> included]} {
        set body [lrange [source_lines $included] 3 end]
        while {[llength $body] && [string trim [lindex $body end]] eq ""} {
            set body [lrange $body 0 end-1]
        }
        lappend sdc_lines {*}$body
    } else {
        lappend sdc_lines $line
    }
}

# ------------------------------------------------------------------------------
# Mean arrivals and reference registers
# ------------------------------------------------------------------------------

# A divided clock takes the slow corner's latency up to its divider at every
# corner in a session of several corners. All cclk registers share that
# divider, so the choice of register holds, but the cclk figures printed here
# are not its insertion delay. The Liberty views give that, one corner a
# session.
set references {}
puts [format "%-8s %-6s %-10s %10s %10s %8s  %s" clock corner registers "mean (ps)" "ref (ps)" offset reference]
foreach line $sdc_lines {
    if {![regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
        continue
    }
    lassign [at_mean_arrival $clock] -> name -> pin
    set pin_name [get_full_name $pin]
    lassign [::clock_arrival::measure $clock] -> registers means
    dict for {corner mean} $means {
        set at [dict get $registers $pin $corner]
        puts [format "%-8s %-6s %-10d %10.1f %10.1f %8.1f  %s" $clock $corner [dict size $registers] \
            [sta::time_sta_ui $mean] [sta::time_sta_ui $at] [sta::time_sta_ui [expr {$at - $mean}]] $pin_name]
    }
    dict set references $variable "-clock $clock -reference_pin \[get_pins {$pin_name}\]"
}

# ------------------------------------------------------------------------------
# Hand-off SDC
# ------------------------------------------------------------------------------

set sdc $views_dir/${design}_$mode.sdc
set handle [open $sdc w]
puts $handle "# [string repeat = 78]"
puts $handle [format "# %-22s Hand-off constraints of %s, %s mode" [file tail $sdc] $design $mode]
puts $handle "# [string repeat = 78]"
puts $handle ""
puts $handle "# Each port budget counts from the register nearest its clock's mean arrival"
puts $handle "# in this layout at SS, TT and FF, named as -reference_pin."

foreach line [lrange $sdc_lines 3 end] {
    if {$line eq "source /opt/signoff/sdc.tcl" || [regexp {^set \w+ \[at_mean_arrival \w+\]$} $line]} {
        continue
    }
    dict for {variable words} $references {
        set line [string map [list "{*}\$$variable" $words] $line]
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|_reference\y|^source } $line]} {
        error "unresolved line in $sdc: $line"
    }
    puts $handle $line
}

puts $handle ""
puts $handle "# [string repeat - 78]"
puts $handle "# Routed clocks"
puts $handle "# [string repeat - 78]"
puts $handle ""
puts $handle "set_propagated_clock \[all_clocks\]"

close $handle
puts "wrote $sdc"
