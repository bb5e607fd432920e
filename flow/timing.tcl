# ============================================================================
# timing.tcl : constraints, wire values and dont-use list
# ============================================================================

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Any warning while the SDC is read means a pattern matched nothing or a
# command was dropped, so the stage stops there.
with_output_to_variable sdc_messages { read_sdc $::env(SDC_FILE) }
if {$sdc_messages ne ""} {
    puts $sdc_messages
    error "timing: [file tail $::env(SDC_FILE)] left warnings"
}

# ----------------------------------------------------------------------------
# Wire values
# ----------------------------------------------------------------------------

# The kit's correlated values, less the lines for layers that the stack drops
set tech [ord::get_db_tech]
set handle [open [file join $platform_dir setRC.tcl]]
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*set_layer_rc\s+-(layer|via)\s+(\S+)} $line -> kind layer]
        && [$tech findLayer $layer] in {NULL ""}} {
        continue
    }
    eval $line
}
close $handle

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set_dont_use $dont_use_cells
