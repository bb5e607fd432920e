# ============================================================================
# route.tcl : detailed routing, fill and routed timing
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir config.tcl]
source [file join $flow_dir libraries.tcl]
source [file join $flow_dir checks.tcl]

source [file join $flow_dir corners.tcl]
read_db [file join $::env(RESULTS_DIR) 5_1_global_route.odb]

# The fast views of XNOR2 and XOR2 lack an arc group of the slow ones, which
# the timer warns of when it first builds its graph. That is done here, so
# that the constraint check below sees the SDC's messages alone.
with_output_to_variable graph_messages { report_worst_slack }

set ::clock_tree_built 1
source [file join $flow_dir timing.tcl]
set_routing_layers -signal $routing_layers -clock $clock_layers

set reports $::env(REPORTS_DIR)

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set drc_report [file join $reports 5_route_drc.rpt]
detailed_route -output_drc $drc_report -verbose 1
set handle [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $handle]]
close $handle
puts "route: $violations violations after detailed routing"

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Fillers carry only the supply rails, so they go in after routing
filler_placement $fill_cells
global_connect
check_placement -verbose
check_macros
check_supplies

# A layout with router violations is kept under another name for
# inspection, so that no later stage takes it up
if {$violations} {
    write_db [file join $::env(RESULTS_DIR) 5_route_violations.odb]
    error "route: $violations router violations in [file tail $drc_report]"
}

write_db  [file join $::env(RESULTS_DIR) 5_route.odb]
write_def [file join $::env(RESULTS_DIR) 5_route.def]

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

# Extraction drops the router's patches, so it follows the writes above
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $reports 5_route.spef]
read_spef [file join $reports 5_route.spef]
set handle [open [file join $reports 5_route_timing.txt] w]
puts $handle [corner_slacks]
close $handle
puts "route: [join [split [corner_slacks] \n] {; }]"
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 -corner slow  > [file join $reports 5_route_paths.txt]
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 -corner fast >> [file join $reports 5_route_paths.txt]
report_clock_latency                                             > [file join $reports 5_route_clock.txt]
report_clock_skew                                               >> [file join $reports 5_route_clock.txt]
report_clock_skew -hold                                         >> [file join $reports 5_route_clock.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports 5_route_limits.txt]
report_design_area                                               > [file join $reports 5_route_area.txt]
report_cell_usage                                               >> [file join $reports 5_route_area.txt]
