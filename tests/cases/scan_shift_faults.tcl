# ==============================================================================
# scan_shift_faults.tcl   Netlist copies with one broken scan link each
# ==============================================================================

lassign $argv netlist list_file folder
if {[llength $argv] != 3} {
    puts stderr "usage: scan_shift_faults.tcl NETLIST CHAIN_LIST FOLDER"
    exit 1
}
file mkdir $folder

set handle [open $list_file r]
set flops {}
while {[gets $handle line] >= 0} {
    if {[regexp {^(\d+)\s+\w+\s+(\d+)\s+(\S+)$} [string trim $line] -> chain position instance]} {
        dict set flops "$chain $position" $instance
    }
}
close $handle

set handle [open $netlist r]
set text [read $handle]
close $handle

# ------------------------------------------------------------------------------
# Scan inputs
# ------------------------------------------------------------------------------

# First and last index of the net inside ".SI(...)" of the flop at one chain
# position
proc scan_input {chain position} {
    global flops text
    set instance [dict get $flops "$chain $position"]
    set quoted [regsub -all {[][\\.*+?(){}^$|]} $instance {\\&}]
    if {![regexp -indices "\\mSDF\\w+\\s+\\\\$quoted\\s+\\(" $text match]} {
        error "$instance is not in the netlist"
    }
    set start [lindex $match 0]
    set end [string first ";" $text $start]
    set pin [string first ".SI(" $text $start]
    if {$pin < 0 || $pin > $end} {
        error "$instance has no SI connection"
    }
    set first [expr {$pin + 4}]
    set last  [expr {[string first ")" $text $first] - 1}]
    return [list $first $last]
}

proc net_at {range} {
    global text
    return [string range $text {*}$range]
}

# The last range is replaced first, so that the earlier indices hold
proc write_copy {name replacements} {
    global text folder
    set copy $text
    foreach item [lsort -integer -decreasing -index 0 $replacements] {
        lassign $item first last net
        set copy [string replace $copy $first $last $net]
    }
    set handle [open $folder/$name w]
    puts -nonewline $handle $copy
    close $handle
    puts "wrote $folder/$name"
}

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

# Chain 3 cut at position 100
set cut [scan_input 3 100]
write_copy scan_cut.v [list [concat $cut {{}}]]

# Chain 10 at position 200 and chain 20 at position 100 take each other's
# scan input
set first  [scan_input 10 200]
set second [scan_input 20 100]
write_copy scan_cross.v [list \
    [concat $first  [list [net_at $second]]] \
    [concat $second [list [net_at $first]]]]

# Chain 31 positions 20 and 21 change places. Positions 20 to 22 take the
# scan inputs of 22, 20 and 21, so the chain runs 19, 21, 20, 22 and its
# scan_out is unchanged: only the flop comparison sees this.
set position_20 [scan_input 31 20]
set position_21 [scan_input 31 21]
set position_22 [scan_input 31 22]
write_copy scan_order.v [list \
    [concat $position_20 [list [net_at $position_22]]] \
    [concat $position_21 [list [net_at $position_20]]] \
    [concat $position_22 [list [net_at $position_21]]]]
