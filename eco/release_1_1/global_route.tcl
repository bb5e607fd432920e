# ============================================================================
# global_route.tcl : incremental global route of the touched nets
# ============================================================================

set eco_dir  [file dirname [file normalize [info script]]]
set flow_dir [file join [file dirname $eco_dir] flow]
source [file join $flow_dir config.tcl]
source [file join $flow_dir libraries.tcl]

read_db [file join $::env(ECO_RESULTS) 1_cells.odb]
set_routing_layers -signal $routing_layers -clock $clock_layers

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Touched nets
# ----------------------------------------------------------------------------

set handle [open [file join $::env(ECO_REPORTS) eco_nets.txt]]
set names [split [string trim [read $handle]] \n]
close $handle

# Each touched net loses its wires and is connected again inside the
# incremental window, so that the global router takes it as changed
global_route -start_incremental
foreach name $names {
    set net [$block findNet $name]
    if {$net in {NULL ""}} { error "eco: touched net $name is not in the database" }
    set wire [$net getWire]
    if {$wire ni {NULL ""}} { odb::dbWire_destroy $wire }
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
}
global_route -end_incremental -congestion_report_file [file join $::env(ECO_REPORTS) 2_congestion.rpt]

set unguided {}
foreach name $names {
    if {![llength [[$block findNet $name] getGuides]]} { lappend unguided $name }
}
if {[llength $unguided]} { error "eco: no global route for [join $unguided {, }]" }
puts "eco: [llength $names] nets routed globally"

write_db [file join $::env(ECO_RESULTS) 2_global_route.odb]
