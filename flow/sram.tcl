# ==============================================================================
# sram.tcl   Register-file macros: views and counts
# ==============================================================================

# The kit ships one typical Liberty view of each, so the slow and the fast
# corner both read it, under the SDC's 10% derate.
set sram_masters {fakeregfile_128x64 fakeregfile_64x64}
set sram_lefs    {}
set sram_libs    {}
foreach master $sram_masters {
    lappend sram_lefs $lef_dir/$master.lef
    lappend sram_libs $lib_dir/$master.lib
}

# Expected instances: .cache data store and header on the north edge, .io
# payload and header on the south edge
set sram_count {fakeregfile_128x64 9 fakeregfile_64x64 10}
set sram_edge  {fakeregfile_128x64 north fakeregfile_64x64 south}
