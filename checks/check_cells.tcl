# ==============================================================================
# check_cells.tcl   SLVT share and utilization of a layout
# ==============================================================================

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
set database  [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/final.odb"}]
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
    global failures
    if {$failures} {
        puts "CHECK CELLS FAIL: $failures"
        exit 1
    }
    puts "CHECK CELLS PASS"
    exit 0
}

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

set slvt_limit 32.0

# The core was sized for the scan netlist plus a 10% allowance at 54%, and the
# scan netlist with its taps alone fills 51.5% of it. Below 50% cells are
# missing or the core has grown. Above 60% the clock tree, timing repair and
# hold buffers have added 28% to the scan netlist, nearly three times the
# allowance, and the floorplan no longer matches the one that was planned.
set utilization_target 54.0
set utilization_window {50.0 60.0}

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

if {![file exists $database]} {
    fail "$database is missing"
    verdict
}
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
puts "Cells of $database"
puts ""

# Fill and decap (LEF class CORE SPACER) are left out of both figures. Taps
# count towards utilization but are no logic cells.
set flavours {L LVT R RVT SL SLVT}
set cells      0
set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
set counts     {}
set areas      {}
set unknown    {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    switch [$master getType] {
        CORE_SPACER {
            continue
        }
        CORE_WELLTAP {
            set tap_area [expr {$tap_area + $area}]
            continue
        }
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        lappend unknown [$master getName]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    dict incr counts $flavour
    dict set areas $flavour [expr {([dict exists $areas $flavour] ? [dict get $areas $flavour] : 0.0) + $area}]
}
if {[llength $unknown]} {
    fail "[llength $unknown] cells of no known threshold voltage, first [lrange [lsort -unique $unknown] 0 4]"
}

set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

puts "Logic cells by threshold voltage, without fill, decap, taps and macros:"
puts [format "%-6s %8s %7s %11s" flavour cells share "area um2"]
foreach {flavour name} $flavours {
    set count [expr {[dict exists $counts $flavour] ? [dict get $counts $flavour] : 0}]
    set area  [expr {[dict exists $areas $flavour] ? [dict get $areas $flavour] : 0.0}]
    puts [format "%-6s %8d %6.2f%% %11.2f" $name $count [expr {100.0 * $count / $cells}] $area]
}
puts [format "%-6s %8d %6.2f%% %11.2f" total $cells 100.0 $cell_area]
puts ""

set used [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]
puts "Utilization, cells, taps and macros over the core:"
puts [format "  cells %.2f um2, taps %.2f um2, macros %.2f um2, core %.2f um2" $cell_area $tap_area $macro_area $core_area]
puts [format "  %.2f%%, planned %.0f%%, accepted %.0f%% to %.0f%%" $used $utilization_target {*}$utilization_window]
puts ""

set slvt [expr {[dict exists $counts SL] ? 100.0 * [dict get $counts SL] / $cells : 0.0}]
if {$slvt > $slvt_limit} {
    fail [format "SLVT: %.2f%% of cells, limit %.0f%%" $slvt $slvt_limit]
} else {
    pass [format "SLVT: %.2f%% of cells, limit %.0f%%" $slvt $slvt_limit]
}
lassign $utilization_window low high
if {$used < $low || $used > $high} {
    fail [format "utilization: %.2f%%, outside %.0f%% to %.0f%%" $used $low $high]
} else {
    pass [format "utilization: %.2f%%, within %.0f%% to %.0f%%" $used $low $high]
}

verdict
