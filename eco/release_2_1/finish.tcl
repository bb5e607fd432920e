# ============================================================================
# finish.tcl : database, netlist, parasitics and GDS of the ECO
# ============================================================================

set eco_dir  [file dirname [file normalize [info script]]]
set flow_dir [file join [file dirname $eco_dir] flow]
source [file join $flow_dir config.tcl]
source [file join $flow_dir libraries.tcl]

foreach file $lef_files { read_lef $file }
foreach file $liberty_files { read_liberty $file }

# The spliced DEF is the final layout as it stands
set results $::env(ECO_RESULTS)
file copy -force [file join $results 3_splice.def] [file join $results 6_final.def]
read_def [file join $results 6_final.def]

# ----------------------------------------------------------------------------
# Database and netlist
# ----------------------------------------------------------------------------

write_db [file join $results 6_final.odb]
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] [file join $results 6_final.v]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $results 6_final.spef]

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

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
puts "eco: [lindex [split $merge_log \n] end]"
