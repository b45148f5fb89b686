# ==============================================================================
# cell_models.tcl   Simulation models of the netlist's kit cells
# ==============================================================================

yosys -import
source flow/settings.tcl

set netlist $::env(NETLIST)
set models  $::env(MODELS)

# ------------------------------------------------------------------------------
# Masters in the netlist
# ------------------------------------------------------------------------------

# An instance statement starts with its master and its name, and has no
# connection at all when the cell is physical only (taps, fill, decap)
set handle [open $netlist r]
set text [read $handle]
close $handle

set masters {}
set physical {}
foreach {statement master connections} [regexp -all -inline -line {^\s*(\w+)\s+\\?\S+\s*\((\s*\)\s*;)?} $text] {
    if {$master in {module input output inout wire assign}} {
        continue
    }
    dict set masters $master 1
    if {$connections ne ""} {
        dict set physical $master 1
    }
}
unset text

# ------------------------------------------------------------------------------
# Liberty cells
# ------------------------------------------------------------------------------

# The clock gates come through without a function, since Liberty describes
# them by a state table. They are written below.
foreach lib $slow_libs {
    read_liberty -ignore_miss_func $lib
}
write_verilog -noattr $models
set known [tee -q -s result.string select -list-mod *]

# ------------------------------------------------------------------------------
# Clock gates and physical cells
# ------------------------------------------------------------------------------

# The enable is latched while CLK is low, as in the kit's own ICG model
set handle [open $models a]
foreach master [dict keys $masters] {
    if {[string match ICG*_ASAP7_75t_* $master]} {
        puts $handle "
module $master (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  reg    enable_latched;

  always_latch
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;
endmodule"
    } elseif {[dict exists $physical $master] && $master ni $known} {
        puts $handle "\nmodule $master ();\nendmodule"
    }
}
close $handle

log "Cell models for [dict size $masters] masters, [dict size $physical] physical only"
