# ============================================================================
# route.tcl : detailed route of the touched nets
# ============================================================================

set eco_dir  [file dirname [file normalize [info script]]]
set flow_dir [file join [file dirname $eco_dir] flow]
source [file join $flow_dir config.tcl]
source [file join $flow_dir libraries.tcl]

read_db [file join $::env(ECO_RESULTS) 2_global_route.odb]
set_routing_layers -signal $routing_layers -clock $clock_layers

# The router keeps every wire in place and routes the nets that have none
set drc_report [file join $::env(ECO_REPORTS) 3_route_drc.rpt]
detailed_route -output_drc $drc_report -verbose 1
set handle [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $handle]]
close $handle
puts "eco: $violations violations after detailed routing"

if {$violations} {
    write_db [file join $::env(ECO_RESULTS) 3_route_violations.odb]
    error "eco: $violations router violations in [file tail $drc_report]"
}
write_db [file join $::env(ECO_RESULTS) 3_route.odb]
