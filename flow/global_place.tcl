# ============================================================================
# global_place.tcl : global placement, spares, scan stitching, legalization
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir config.tcl]
source [file join $flow_dir libraries.tcl]
source [file join $flow_dir checks.tcl]

foreach file $liberty_files { read_liberty $file }
read_db [file join $::env(RESULTS_DIR) 2_floorplan.odb]
source [file join $flow_dir timing.tcl]
set_routing_layers -signal $routing_layers

# Capture, response and lane regions, dropped again before the clock tree
source [file join $flow_dir fences.tcl]

# ----------------------------------------------------------------------------
# Placement, then chains, then placement of the new cells
# ----------------------------------------------------------------------------

# scan_en keeps its loads until the stitch builds its tree by location
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -density $place_density -random_seed $place_seed
unset_dont_touch [get_nets scan_en]

source [file join $flow_dir spares.tcl]
source [file join $flow_dir scan_stitch.tcl]
hold_spare_flops 1

# Spare clusters hold their sites through the incremental placement, and
# legalization then moves them only to the nearest free sites
set spares [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] spare_*]
foreach name $spares { [$block findInst $name] setPlacementStatus FIRM }
global_placement -incremental -density $place_density -random_seed $place_seed
foreach name $spares { [$block findInst $name] setPlacementStatus PLACED }

# Legal rows let the floorplan check judge keep-outs on this stage
detailed_placement
check_placement

check_constraints
check_macros
check_supplies
check_spares

estimate_parasitics -placement
report_worst_slack -max  > [file join $::env(REPORTS_DIR) 3_1_global_place_wns.txt]
report_tns              >> [file join $::env(REPORTS_DIR) 3_1_global_place_wns.txt]

write_db  [file join $::env(RESULTS_DIR) 3_1_global_place.odb]
write_def [file join $::env(RESULTS_DIR) 3_1_global_place.def]
write_verilog [file join $::env(RESULTS_DIR) 3_1_global_place.v]
