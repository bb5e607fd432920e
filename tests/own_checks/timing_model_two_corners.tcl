# ============================================================================
# timing_model_two_corners.tcl : fast model written with both corners loaded
# ============================================================================
#
# Usage: LAYOUT=6_final.odb SPEF=6_final.spef CONSTRAINTS=func.sdc
#        BAD_MODEL=txfa_FF.lib, in the layout tool with -exit

set flow_dir [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow]
set ::env(TECH_LEF) ""
source [file join $flow_dir config.tcl]
source [file join $flow_dir libraries.tcl]

# Deliberate fault: the fast and slow views share the session. The cells
# bind to the views read last, here the slow ones, and the model is still
# named for the fast corner.
foreach file $liberty_files { read_liberty [string map {_SS_ _FF_} $file] }
foreach file $liberty_files { read_liberty $file }

read_db $::env(LAYOUT)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)

write_timing_model -library_name ${design}_FF -cell_name $design $::env(BAD_MODEL)
puts "timing_model_two_corners: [file size $::env(BAD_MODEL)] bytes in $::env(BAD_MODEL)"
