# ==============================================================================
# xprop_faults.tcl   RTL copies with one reset removed each
# ==============================================================================

lassign $argv rtl folder
if {[llength $argv] != 2} {
    puts stderr "usage: xprop_faults.tcl RTL_FOLDER FOLDER"
    exit 1
}

# The output stage count loses its reset, so e_req_valid, e_data_valid and
# e_io_valid are unknown once the datapath reset ends. The write response
# flag loses its clear in the cclk reset, so s_bvalid stays unknown after
# power-on.
set faults {
    output_stage_reset  ord_output_stage.sv  {\n\s*held\s*<=\s*'0;}  {}
    bvalid_reset        ord_regs.sv          {(w_held_next\s*=\s*1'b0;)\n\s*write_done_next\s*=\s*1'b0;(\n\s*end\n\s*end)}  {\1\2}
}

foreach {fault file pattern replacement} $faults {
    set copy $folder/$fault/rtl
    file delete -force $folder/$fault
    file mkdir [file dirname $copy]
    file copy $rtl $copy

    set handle [open $copy/$file r]
    set text [read $handle]
    close $handle

    # The reset line must be found exactly once, or the fault means nothing
    set count [regsub -all $pattern $text $replacement text]
    if {$count != 1} {
        puts stderr "$fault: $count matches of the reset line in $file"
        exit 1
    }

    set handle [open $copy/$file w]
    puts -nonewline $handle $text
    close $handle
    puts "wrote $copy without one reset line of $file"
}
