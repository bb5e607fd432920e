# ============================================================================
# asap7_libraries.tcl : slow-corner Liberty list for synthesis and equivalence
# ============================================================================

set liberty_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]

# LVT first: it gives the units. The read order does not set the flavour mix.
set liberty_files {}
foreach vt {LVT SLVT RVT} {
    lappend liberty_files \
        [file join $liberty_dir asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz] \
        [file join $liberty_dir asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz] \
        [file join $liberty_dir asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz] \
        [file join $liberty_dir asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz] \
        [file join $liberty_dir asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}

# SRAM macros, typical view only, last
lappend liberty_files \
    [file join $liberty_dir fakeram7_2048x39.lib] \
    [file join $liberty_dir fakeram7_128x64.lib]
