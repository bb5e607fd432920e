# ============================================================================
# finish.tcl : fill, final database, netlist, parasitics and GDS
# ============================================================================

set eco_dir  [file dirname [file normalize [info script]]]
set flow_dir [file join [file dirname $eco_dir] flow]
source [file join $flow_dir config.tcl]
source [file join $flow_dir libraries.tcl]

foreach file $liberty_files { read_liberty $file }
read_db [file join $::env(ECO_RESULTS) 4_repair.odb]

set results $::env(ECO_RESULTS)

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Sites left over beside the new cells get fillers of their own names
filler_placement -prefix ECO_FILLER_ $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------

write_db  [file join $results 6_final.odb]
write_def [file join $results 6_final.def]
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] [file join $results 6_final.v]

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
