# ============================================================================
# route_repair.tcl : repair of the routed layout on extracted wires
# ============================================================================

# The estimates of global routing put more delay on long nets than
# extraction after detailed routing finds, so a few ends that met hold
# there miss it on the routed layout, most of them scan inputs. This stage
# repairs hold and setup on the extracted wires of the routed layout and
# routes the changed nets again.

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir config.tcl]
source [file join $flow_dir libraries.tcl]
source [file join $flow_dir checks.tcl]

source [file join $flow_dir corners.tcl]
source [file join [file dirname $flow_dir] tools layout_options.tcl]
read_db [file join $::env(RESULTS_DIR) 5_route.odb]

with_output_to_variable graph_messages { report_worst_slack }

set ::clock_tree_built 1
source [file join $flow_dir timing.tcl]
set_routing_layers -signal $routing_layers -clock $clock_layers

set reports $::env(REPORTS_DIR)
set rules   [file join $platform_dir rcx_patterns.rules]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Timing is read from a written SPEF, as at the routing stage
proc routed_slacks {spef} {
    extract_parasitics -ext_model_file $::rules
    write_spef $spef
    read_spef $spef
    join [split [corner_slacks] \n] {; }
}

remove_fillers
puts "route_repair: before  [routed_slacks [file join $reports 5_2_route_repair_before.spef]]"

# The delay cells stay barred: with them free, the resizing of this repair
# took them for the smallest buffers (735 in a trial with area recovery).
repair_routed $route_repair_setup_margin $route_repair_hold_margin $rules

filler_placement $fill_cells
global_connect
check_placement -verbose
check_macros
check_supplies
check_spares

write_db  [file join $::env(RESULTS_DIR) 5_2_route_repair.odb]
write_def [file join $::env(RESULTS_DIR) 5_2_route_repair.def]

# ----------------------------------------------------------------------------
# Repaired timing
# ----------------------------------------------------------------------------

set slacks [routed_slacks [file join $reports 5_2_route_repair.spef]]
set handle [open [file join $reports 5_2_route_repair_timing.txt] w]
puts $handle $slacks
close $handle
puts "route_repair: after   $slacks"
puts "route_repair: [lifted_limit_violations] pins over a slew or load limit with the enables' case analysis lifted"
