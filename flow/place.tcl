# ============================================================================
# place.tcl : repair at the slow corner and detailed placement
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir config.tcl]
source [file join $flow_dir libraries.tcl]
source [file join $flow_dir checks.tcl]

foreach file $liberty_files { read_liberty $file }
read_db [file join $::env(RESULTS_DIR) 3_1_global_place.odb]
source [file join $flow_dir timing.tcl]
set_routing_layers -signal $routing_layers

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

check_constraints
check_macros
check_supplies
check_spares

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
report_worst_slack -max                                          > [file join $reports 3_place_wns.txt]
report_tns                                                      >> [file join $reports 3_place_wns.txt]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1              > [file join $reports 3_place_paths.txt]

# Worst path into and out of each interface
set handle [open [file join $reports 3_place_ports.txt] w]
foreach {direction ports} {
    -from {enc_valid* enc_data* enc_last*}
    -to   {enc_ready*}
    -from {desc_valid desc_data* desc_last}
    -to   {desc_ready}
    -from {map_req_*}
    -to   {map_rsp_* map_sym_ready}
    -from {ring_in_*}
    -to   {ring_out_*}
} {
    set path [lindex [find_timing_paths -path_delay max $direction [get_ports $ports]] 0]
    puts $handle [format "%-5s %-36s %8.1f ps  %s" $direction $ports \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
close $handle

report_design_area                                              > [file join $reports 3_place_area.txt]
report_cell_usage                                              >> [file join $reports 3_place_area.txt]

# Threshold flavours of the logic cells, taps left out
set flavours {}
foreach inst [[ord::get_db_block] getInsts] {
    set cell [[$inst getMaster] getName]
    if {$cell ne $tap_cell && [regexp {_ASAP7_75t_(L|R|SL)$} $cell -> flavour]} { dict incr flavours $flavour }
}
set total [tcl::mathop::+ {*}[dict values $flavours]]
set handle [open [file join $reports 3_place_vt.txt] w]
foreach flavour {L R SL} {
    set count [expr {[dict exists $flavours $flavour] ? [dict get $flavours $flavour] : 0}]
    puts $handle [format "%-3s %7d %6.1f %%" $flavour $count [expr {100.0 * $count / $total}]]
}
close $handle

write_db  [file join $::env(RESULTS_DIR) 3_place.odb]
write_def [file join $::env(RESULTS_DIR) 3_place.def]
