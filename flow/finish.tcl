# ============================================================================
# finish.tcl : final database, DEF, netlist, parasitics and GDS
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir config.tcl]
source [file join $flow_dir libraries.tcl]

foreach file $liberty_files { read_liberty $file }
read_db [file join $::env(RESULTS_DIR) 5_2_route_repair.odb]

set results $::env(RESULTS_DIR)

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------

write_db  [file join $results 6_final.odb]
write_def [file join $results 6_final.def]
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] [file join $results 6_final.v]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, which serves every corner
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $results 6_final.spef]

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# Cell layouts of the three flavours in use. The SRAMs have no layout in
# the kit and stay empty cells, read as their LEF pins.
set cell_gds {}
foreach flavour $lef_flavours {
    lappend cell_gds [file join $platform_dir gds asap7sc7p5t_28_${flavour}_220121a.gds]
}
set merge_log [exec klayout -zz -r [file join $flow_dir merge_gds.py] \
    -rd tech=[file join $platform_dir KLayout asap7.lyt] \
    -rd lefs=[join $lef_files] \
    -rd routed_def=[file join $results 6_final.def] \
    -rd cells=[join $cell_gds] \
    -rd top=$design \
    -rd out=[file join $results 6_final.gds] 2>@1]
puts $merge_log
puts "finish: [lindex [split $merge_log \n] end]"
