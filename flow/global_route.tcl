# ============================================================================
# global_route.tcl : global routing and repair on its estimates
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir config.tcl]
source [file join $flow_dir libraries.tcl]
source [file join $flow_dir checks.tcl]

source [file join $flow_dir corners.tcl]
source [file join [file dirname $flow_dir] tools layout_options.tcl]
read_db [file join $::env(RESULTS_DIR) 4_cts.odb]

# The fast views of XNOR2 and XOR2 lack an arc group of the slow ones, which
# the timer warns of when it first builds its graph. That is done here, so
# that the constraint check below sees the SDC's messages alone.
with_output_to_variable graph_messages { report_worst_slack }

set ::clock_tree_built 1
source [file join $flow_dir timing.tcl]
set_routing_layers -signal $routing_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

set reports $::env(REPORTS_DIR)

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

global_route -verbose -congestion_report_file [file join $reports 5_1_congestion.rpt]
estimate_parasitics -global_routing

set handle [open [file join $reports 5_1_global_route_timing.txt] w]
puts $handle "before repair"
puts $handle [corner_slacks]

# ----------------------------------------------------------------------------
# Repair on routed estimates
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design

# Setup repair at this stage also resizes cells on paths that meet, which
# costs hold buffers afterwards, so it runs only on a miss.
if {[worst_slack -max -corner slow] < $route_setup_margin} {
    repair_timing -setup -setup_margin $route_setup_margin
}

# The port delay cells of the clock stage are sized again on these
# estimates before repair, which would otherwise pad each register that a
# port reaches on its own.
unset_dont_use [get_lib_cells $hold_delay_cells]
source [file join $flow_dir port_delays.tcl]
set port_delay_parasitics -global_routing
size_port_delays [port_delay_cells] $route_hold_margin $route_setup_margin

# Only ends under the margin are repaired here, and the margin is the
# allowance for routing. Padding the ends that met it took a cell or a
# resize at about 20 ends for each one that missed.
repair_timing -hold -hold_margin $route_hold_margin {*}$hold_repair_options
set_dont_use [get_lib_cells $hold_delay_cells]
repair_enable_trees
detailed_placement
global_route -end_incremental -congestion_report_file [file join $reports 5_1_congestion.rpt]
estimate_parasitics -global_routing

check_placement -verbose
check_constraints
check_spares

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The seven-layer technology LEF carries no antenna rules, so the check is
# expected to find nothing. A finding would be repaired with metal bridges.
set antennas [check_antennas -report_file [file join $reports 5_1_antenna.txt]]
if {$antennas} { repair_antennas -jumper_only }
puts "route: antenna check found $antennas nets"

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

puts $handle "after repair"
puts $handle [corner_slacks]
close $handle
puts "route: [join [split [corner_slacks] \n] {; }]"
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 -corner slow  > [file join $reports 5_1_paths.txt]
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 -corner fast >> [file join $reports 5_1_paths.txt]
report_design_area > [file join $reports 5_1_area.txt]

write_db  [file join $::env(RESULTS_DIR) 5_1_global_route.odb]
