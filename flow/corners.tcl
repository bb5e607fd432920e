# ============================================================================
# corners.tcl : slow and fast corners for repair after placement
# ============================================================================

# Setup is repaired at SS and hold at FF. The SRAM views are typical only
# and serve both corners.
set slow_liberty $liberty_files
set fast_liberty [lmap file $liberty_files { string map {_SS_ _FF_} $file }]

define_corners slow fast
foreach file $slow_liberty { read_liberty -corner slow $file }
foreach file $fast_liberty { read_liberty -corner fast $file }

# Worst slacks of each corner, one line each
proc corner_slacks {} {
    set lines {}
    foreach corner {slow fast} {
        lappend lines [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner]]
    }
    join $lines \n
}
