# ==============================================================================
# synth.tcl   Yosys synthesis of lifford_ord to ASAP7
# ==============================================================================

yosys -import
source flow/settings.tcl

set rtl_files $::env(RTL_FILES)
set lib_copy  $build_dir/lib
file mkdir $lib_copy $build_dir/reports

# ------------------------------------------------------------------------------
# Kit cells and macros
# ------------------------------------------------------------------------------

# ABC reads no compressed Liberty, so the slow views are unpacked into the
# build folder.
set map_libs {}
foreach lib $slow_libs {
    set vt [lindex [regexp -inline {_(S?L|R)VT_} $lib] 1]
    set local $lib_copy/[file rootname [file tail $lib]]
    if {[file extension $lib] ne ".gz"} {
        set local $lib
    } elseif {![file exists $local]} {
        exec gzip -dc $lib > $local
    }
    read_liberty -lib $local
    if {$vt in $synth_vt} {
        lappend map_libs $local
    }
}
foreach lib $sram_libs {
    read_liberty -lib $lib
}
set flop_lib [lsearch -inline $slow_libs *SEQ_LVT_SS*]

set dont_use {}
foreach cell $dont_use_cells {
    lappend dont_use -dont_use $cell
}

# ------------------------------------------------------------------------------
# Read and elaborate
# ------------------------------------------------------------------------------

# The clock wrappers stay black boxes here and become kit cells below.
read_slang --top $design --keep-hierarchy --ignore-assertions \
    --blackboxed-module ord_clock_gate --blackboxed-module ord_clock_mux \
    {*}$rtl_files
hierarchy -check -top $design

techmap -map $clock_cells_map
hierarchy -check -top $design

# Synchroniser stages stay plain flops, off the scan chains. Each wrapper
# instance is elaborated as a module of its own, named after its path.
set synchroniser_paths {}
foreach module $synchroniser_modules {
    set names [tee -q -s result.string select -list-mod "${module}\$${design}.*"]
    foreach name [split [string trim $names] "\n"] {
        lappend synchroniser_paths [string range $name [string length "${module}\$${design}."] end].
    }
}

# ------------------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------------------

# Carry chains are built as Kogge-Stone lookahead, never as ripple adders.
synth -top $design -flatten -noabc \
    -extra-map $flow_home/platforms/common/lcu_kogge_stone.v

# Registers keep the RTL name of the bit they hold.
splitnets
yosys rename -wire -suffix _reg t:*DFF*
opt -purge

# ------------------------------------------------------------------------------
# Technology mapping
# ------------------------------------------------------------------------------

dfflibmap -liberty $flop_lib {*}$dont_use
opt

set constraints $build_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle

set liberty_args {}
foreach lib $map_libs {
    lappend liberty_args -liberty $lib
}
setundef -zero
abc -script $flow_home/scripts/abc_speed.script {*}$liberty_args {*}$dont_use \
    -constr $constraints -D $synth_period_ps

splitnets
opt_clean -purge
hilomap -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$port_buffer
opt_clean -purge

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------

check -assert -mapped

set stat_args {}
foreach lib [concat $map_libs $flop_lib $sram_libs] {
    lappend stat_args -liberty $lib
}
tee -o $build_dir/reports/synth_stat.txt stat {*}$stat_args

set cells [llength [regexp -all -inline {\S+} [tee -q -s result.string select -list $design/t:*_ASAP7_75t_*]]]
set slvt  [llength [regexp -all -inline {\S+} [tee -q -s result.string select -list $design/t:*_ASAP7_75t_SL]]]
set slvt_pct [expr {100.0 * $slvt / $cells}]
log [format "Standard cells %d, SLVT %d (%.1f%%)" $cells $slvt $slvt_pct]
if {$slvt_pct > $synth_max_slvt_pct} {
    error "SLVT share [format %.1f $slvt_pct]% is over $synth_max_slvt_pct%"
}

set flops [tee -q -s result.string select -list $design/t:DFFHQN*]
set handle [open $build_dir/synchronisers.txt w]
foreach name [lsort [split [string trim $flops] "\n"]] {
    set name [string range $name [string length $design/] end]
    foreach path $synchroniser_paths {
        if {[string first $path $name] == 0} {
            puts $handle $name
        }
    }
}
close $handle

write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
