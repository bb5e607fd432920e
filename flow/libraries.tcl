# ============================================================================
# libraries.tcl : technology, cell and macro views at the slow corner
# ============================================================================

set lef_files [list $::env(TECH_LEF)]
foreach flavour $lef_flavours {
    lappend lef_files [file join $platform_dir lef asap7sc7p5t_28_${flavour}_1x_220121a.lef]
}
foreach cell $macro_cells {
    lappend lef_files [file join $platform_dir lef $cell.lef]
}

set liberty_files {}
foreach flavour $liberty_flavours {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        set pattern asap7sc7p5t_${group}_${flavour}_${liberty_corner}_nldm_*.lib*
        set found [glob -directory [file join $platform_dir lib NLDM] $pattern]
        if {[llength $found] != 1} {
            error "libraries: expected one Liberty file for $pattern, found [llength $found]"
        }
        lappend liberty_files [lindex $found 0]
    }
}

# SRAMs have a typical view only, which serves every corner
foreach cell $macro_cells {
    lappend liberty_files [file join $platform_dir lib NLDM $cell.lib]
}
