# ==============================================================================
# constraints.tcl   Mode constraints, read with checks
# ==============================================================================

# OpenSTA only warns about a name that matches nothing, so the messages of
# read_sdc are searched and any such warning stops the flow.
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
utl::redirectStringBegin
read_sdc constraints/${design}_$mode.sdc
set messages [utl::redirectStringEnd]
puts -nonewline $messages
foreach line [split $messages "\n"] {
    if {[regexp {STA-\d+.*(not found|no valid objects)} $line]} {
        error "constraints of $mode: $line"
    }
}
