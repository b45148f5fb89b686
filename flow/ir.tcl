# ==============================================================================
# ir.tcl   Static IR drop estimate of both rails
# ==============================================================================

source flow/settings.tcl

set database [expr {[info exists ::env(IR_DB)] ? $::env(IR_DB) : "$build_dir/final.odb"}]
set report   [expr {[info exists ::env(IR_REPORT)] ? $::env(IR_REPORT) : "$build_dir/reports/ir.txt"}]
file mkdir [file dirname $report]

read_db $database
foreach lib [concat $slow_libs $sram_libs] {
    read_liberty $lib
}
source flow/constraints.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Limits and feed points
# ------------------------------------------------------------------------------

# The limit, the SRAM power and the feed points are read from the sign-off
# configuration, so that this estimate and sign-off share one source model.
proc read_toml {file key} {
    exec python3 -c {
import sys, tomllib
value = tomllib.load(open(sys.argv[1], "rb"))
for part in sys.argv[2].split("."):
    value = value[part]
if isinstance(value, dict):
    print(" ".join(f"{k} {v}" for k, v in value.items()))
elif isinstance(value, list):
    print(" ".join("{" + " ".join(str(field) for field in item) + "}" for item in value))
else:
    print(value)
} $file $key
}

set config     [expr {[info exists ::env(IR_CONFIG)] ? $::env(IR_CONFIG) : "signoff/$design.toml"}]
set limit_pct  [read_toml signoff/$design.limits.toml limits.ir_drop_pct]
set macro_mw   [read_toml signoff/$design.limits.toml power.macro_mw]
set supply_v   0.63

# ------------------------------------------------------------------------------
# Layer resistance
# ------------------------------------------------------------------------------

# The platform's correlated RC (setRC.tcl) gives M1 to M7 in kohm/um at each
# layer's minimum width and V1 to V8 in kohm per cut. M8 and M9 are missing
# there, and come from the kit's extraction rules (rcx_patterns.rules, RESOVER
# at the minimum width of 0.04 um). The solver wants ohm per square and ohm
# per cut. Sign-off takes 0.401 ohm per square for M8 and M9, about 15% above
# these.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

set per_um  [dict create M8 $m8_resistance M9 $m9_resistance]
set per_cut [dict create]
set rc_file [open $platform_dir/setRC.tcl]
foreach line [split [read $rc_file] "\n"] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+)} $line -> layer value]} {
        dict set per_um $layer $value
    } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer value]} {
        dict set per_cut $layer $value
    }
}
close $rc_file

dict for {name value} $per_um {
    set layer [$tech findLayer $name]
    set ohms  [expr {$value * 1000.0 * [$layer getWidth] / $dbu}]
    $layer setResistance $ohms
    puts [format "%-3s %7.3f ohm/sq" $name $ohms]
}
dict for {name value} $per_cut {
    [$tech findLayer $name] setResistance [expr {$value * 1000.0}]
    puts [format "%-3s %7.2f ohm/cut" $name [expr {$value * 1000.0}]]
}

# ------------------------------------------------------------------------------
# Instance power
# ------------------------------------------------------------------------------

# Standard cells keep the timer's estimate from the SDC's clocks and the
# default input activity. Each SRAM gets its Liberty power plus the
# specification's SRAM allowance.
set_pdnsim_net_voltage -net VDD -voltage $supply_v
set_pdnsim_net_voltage -net VSS -voltage 0

set corner     [sta::cmd_scene]
set cell_watts 0.0
set sram_watts 0.0
foreach inst [get_cells *] {
    set watts [lindex [sta::instance_power $inst $corner] 3]
    set master [get_property $inst ref_name]
    if {[dict exists $macro_mw $master]} {
        set watts [expr {$watts + [dict get $macro_mw $master] * 1e-3}]
        set_pdnsim_inst_power -inst [[sta::sta_to_db_inst $inst] getName] -power $watts
        set sram_watts [expr {$sram_watts + $watts}]
    } else {
        set cell_watts [expr {$cell_watts + $watts}]
    }
}

# ------------------------------------------------------------------------------
# Feed points
# ------------------------------------------------------------------------------

# The solver feeds a net at its block pins. The grid's own pins are dropped
# in this session, and every feed point becomes a pin of 1.6 um square on
# its layer. With IR_FEED set to a layer, every strap of that layer is fed
# instead, which leaves only the drop below it.
set feed_layer [expr {[info exists ::env(IR_FEED)] ? $::env(IR_FEED) : ""}]
set feed_size  [expr {round(1.6 * $dbu)}]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
    }
    set bterm [lindex [$net getBTerms] 0]
    set bpin  [odb::dbBPin_create $bterm]
    if {$feed_layer eq ""} {
        foreach point [read_toml $config power.sources.$net_name] {
            lassign $point layer x y
            set x [expr {round($x * $dbu) - $feed_size / 2}]
            set y [expr {round($y * $dbu) - $feed_size / 2}]
            odb::dbBox_create $bpin [$tech findLayer $layer] $x $y [expr {$x + $feed_size}] [expr {$y + $feed_size}]
        }
    } else {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia] && [[$wire getTechLayer] getName] eq $feed_layer} {
                    odb::dbBox_create $bpin [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
                }
            }
        }
    }
    $bpin setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Solve and judge
# ------------------------------------------------------------------------------

set handle [open $report w]
puts $handle [format "%-24s %s" database $database]
puts $handle [format "%-24s %s" "fed at" [expr {$feed_layer eq "" ? "sign-off feed points" : "every $feed_layer strap"}]]
puts $handle [format "%-24s %.2f mW" "standard-cell power" [expr {$cell_watts * 1e3}]]
puts $handle [format "%-24s %.2f mW" "SRAM power" [expr {$sram_watts * 1e3}]]

set failed {}
foreach net_name {VDD VSS} {
    utl::redirectStringBegin
    set solve_failed [catch {
        analyze_power_grid -net $net_name -voltage_file [file rootname $report]_$net_name.csv
    } solve_error]
    set messages [utl::redirectStringEnd]
    puts $messages
    if {$solve_failed} {
        error "$net_name: $solve_error"
    }
    if {![regexp {Worstcase IR drop: *(\S+) V} $messages -> drop]} {
        error "no drop reported for $net_name"
    }
    regexp {Average IR drop *: *(\S+) V} $messages -> average
    set drop_pct [expr {100.0 * $drop / $supply_v}]
    puts $handle [format "%-24s %6.2f mV worst, %6.2f mV average, %5.2f %%" \
        $net_name [expr {$drop * 1e3}] [expr {$average * 1e3}] $drop_pct]
    if {$drop_pct > $limit_pct} {
        lappend failed $net_name
    }
}
close $handle
puts [exec cat $report]

if {[llength $failed] > 0} {
    error "IR drop over $limit_pct % on [join $failed {, }]"
}
