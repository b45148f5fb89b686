# ==============================================================================
# timing_session.tcl   One corner and mode loaded for a timing check
# ==============================================================================

# The caller sets check_title, corner and mode. The database and a SPEF can be
# pointed elsewhere through CHECK_DB and CHECK_SPEF.
source flow/settings.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/final.odb"}]
set failures 0

proc fail {text} {
    global failures
    puts "FAIL  $text"
    incr failures
}

proc pass {text} {
    puts "ok    $text"
}

proc verdict {} {
    global failures check_title
    if {$failures} {
        puts "$check_title FAIL: $failures"
        exit 1
    }
    puts "$check_title PASS"
    exit 0
}

# A check that cannot run ends here, failed
proc stop {text} {
    fail $text
    verdict
}

proc net_pins {net} {
    set pins {}
    set iterator [$net connected_pin_iterator]
    while {[$iterator has_next]} {
        lappend pins [$iterator next]
    }
    $iterator finish
    return $pins
}

# The net of a cell pin or of a port
proc pin_net {pin} {
    if {$pin eq "NULL"} {
        return "NULL"
    }
    if {[$pin is_top_level_port]} {
        return [[$pin term] net]
    }
    return [$pin net]
}

proc net_driver {net} {
    foreach pin [net_pins $net] {
        if {[$pin is_driver]} {
            return $pin
        }
    }
    return ""
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

if {$corner ni {SS FF}} {
    stop "corner $corner is neither SS nor FF"
}
if {$mode ni {func shift}} {
    stop "mode $mode is neither func nor shift"
}
set sdc constraints/${design}_$mode.sdc
foreach file [list $database $sdc] {
    if {![file exists $file]} {
        stop "$file is missing"
    }
}

read_db $database
set block [ord::get_db_block]

# The kit's Liberty puts timing groups on some output ports, which OpenSTA
# reports and ignores. fclk has no common period with lclk, as the two are
# asynchronous and their crossings carry a maximum delay.
suppress_message STA 1212
suppress_message STA 1010
foreach lib [concat [corner_libs $corner] $sram_libs] {
    read_liberty $lib
}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# A tree is built once some register clock pin is driven by a buffer or an
# inverter. Before that the ports, the clock mux and the clock gates drive
# every register directly.
set clock_tree_built 0
foreach pin [sta::all_registers -clock_pins] {
    set net [$pin net]
    if {$net eq "NULL"} {
        continue
    }
    set driver [net_driver $net]
    if {$driver ne "" && ![$driver is_top_level_port]} {
        set cell [[$driver instance] liberty_cell]
        if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
            set clock_tree_built 1
            break
        }
    }
}
set ::clock_tree_built $clock_tree_built

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

read_sdc $sdc

if {$clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# A SPEF of this corner when one is given or lies beside final.odb, else
# extraction of a routed database, else the placement estimate
set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

set spef ""
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    set spef $::env(CHECK_SPEF)
    if {![file exists $spef]} {
        stop "SPEF $spef is missing"
    }
} elseif {[file tail $database] eq "final.odb"} {
    set tags [dict get {SS {ss slow} FF {ff fast}} $corner]
    set found {}
    foreach file [glob -nocomplain -directory [file dirname $database] final_*.spef] {
        foreach tag $tags {
            if {[string match -nocase "*$tag*" [file rootname [file tail $file]]]} {
                lappend found $file
                break
            }
        }
    }
    if {[llength $found] > 1} {
        stop "more than one SPEF of corner $corner: $found"
    }
    set spef [lindex $found 0]
}

if {$spef ne ""} {
    read_spef $spef
    set parasitics "SPEF $spef"
} elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set parasitics "extracted with rcx_patterns.rules"
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate, not routed"
}

# Every net with a load must carry parasitics. Drivers without a load (unread
# macro outputs, unused input bits) may lack them, and so may the nets of an
# ideal clock, which the estimate leaves out.
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
set section ""
set missing {}
foreach line [split $annotation "\n"] {
    if {[string trim $line] eq ""} {
        continue
    } elseif {[regexp {^Found (\d+) unannotated drivers\.$} $line]} {
        set section full
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line]} {
        set section partial
    } elseif {$section ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            stop "annotation report: unparsed line '$line'"
        }
        set net [pin_net $pin]
        if {$net eq "NULL" || (!$clock_tree_built && [sta::is_clock $pin])} {
            continue
        }
        if {$section eq "partial" || [llength [net_pins $net]] > 1} {
            lappend missing $name
        }
    } else {
        stop "annotation report: unparsed line '$line'"
    }
}
if {$section eq ""} {
    stop "annotation report: no summary line"
}
if {[llength $missing]} {
    stop "[llength $missing] loaded nets without parasitics, first [lrange $missing 0 4]"
}
