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

# ----------------------------------------------------------------------------
# Enable trees
# ----------------------------------------------------------------------------

# The scan and test enables sit under case analysis in the constraints, and
# the layout tool then reads no slew or load on their nets: an INVx1 inside
# the scan_en tree drove seven INVx4 and an INVx2 at 0.33 ns in sign-off,
# which reads every net, against the 0.32 ns limit, where the layout tool
# read 19 ps. The case analysis is lifted for one design repair, then set
# again.
set enable_ports {scan_en test_mode}

proc repair_enable_trees {} {
    set ports [get_ports $::enable_ports]
    unset_case_analysis $ports
    repair_design
    set_case_analysis 0 $ports
}

# Pins over a slew or load limit with the case analysis lifted, the enable
# trees' included
proc lifted_limit_violations {} {
    set ports [get_ports $::enable_ports]
    unset_case_analysis $ports
    set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    set_case_analysis 0 $ports
    return $count
}
