# ============================================================================
# route.tcl : ECO routing of the changed nets alone
# ============================================================================

# Scratch session on the connect stage's DEF, with FLOW_HOME, TECH_LEF,
# ECO_RESULTS and ECO_REPORTS set. The router moves neighbours and clock
# trunks when it may reroute them, and neither FIXED wires nor dont_touch
# stop it. So every net not named in changed_nets.txt is made special, its
# wiring redrawn as special wires, and only the changed nets are routed, on
# M2 to M5. The splice stage takes their wiring into the released DEF.

set eco_dir  [file dirname [file normalize [info script]]]
set flow_dir [file join [file dirname $eco_dir] flow]
source [file join $flow_dir config.tcl]
source [file join $flow_dir libraries.tcl]

set results $::env(ECO_RESULTS)
set reports $::env(ECO_REPORTS)

# ECO wiring layers
set eco_bottom_layer M2
set eco_top_layer    M5

proc elapsed {since} {
    return [format %.1f [expr {([clock milliseconds] - $since) / 1000.0}]]
}

set run_start [clock milliseconds]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# A routed .odb crashed such a session; the DEF does not. The DEF also
# carries the released tracks, so tracks.tcl is not sourced again.
set step_start [clock milliseconds]
foreach file $lef_files { read_lef $file }
read_def [file join $results 1_connect.def]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
puts "eco: read 1_connect.def in [elapsed $step_start] s"

# Changed nets
set changed {}
set handle [open [file join $reports changed_nets.txt]]
foreach line [split [read $handle] \n] {
    set name [string trim $line]
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: changed net $name is not in 1_connect.def"
    }
    if {[$net isSpecial]} {
        error "eco: changed net $name is a special net"
    }
    dict set changed $name 1
}
close $handle
if {![dict size $changed]} {
    error "eco: changed_nets.txt names no net"
}

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------

set shapes [odb::dbWireShapeItr]
set shape  [odb::dbShape]

# Patches come out of the iterator as plain boxes
proc hold_net {net} {
    global shapes shape
    set wire  [$net getWire]
    set count 0
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                set box [$shape getBox]
                odb::dbSBox_create $special [$shape getTechLayer] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
            incr count
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    return $count
}

set step_start  [clock milliseconds]
set held        0
set held_bare   0
set held_shapes 0
set supplies    0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        incr supplies
        continue
    }
    if {[dict exists $changed [$net getName]]} continue
    set count [hold_net $net]
    if {$count} { incr held } else { incr held_bare }
    incr held_shapes $count
}
puts "eco: converted $held routed nets ($held_shapes shapes) and $held_bare unrouted nets\
      to special, kept $supplies special nets, in [elapsed $step_start] s"

# ----------------------------------------------------------------------------
# Global and detailed route
# ----------------------------------------------------------------------------

# Main flow's options; it sets no layer adjustment
set step_start [clock milliseconds]
set_routing_layers -signal $eco_bottom_layer-$eco_top_layer
global_route -verbose -congestion_report_file [file join $reports 2_route_congestion.rpt]
puts "eco: global route in [elapsed $step_start] s"

set step_start [clock milliseconds]
set drc_report [file join $reports 2_route_drc.rpt]
detailed_route -bottom_routing_layer $eco_bottom_layer -top_routing_layer $eco_top_layer \
    -output_drc $drc_report -verbose 1
set handle [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $handle]]
close $handle
puts "eco: detailed route in [elapsed $step_start] s, $violations violations"

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------

# Length as the database counts it, which adds the long side less the short
# side of each patch to the centre lines
set routed 0
foreach name [dict keys $changed] {
    set net  [$block findNet $name]
    set wire [$net getWire]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$wire eq "NULL"} {
        if {$pins > 1} { error "eco: changed net $name with $pins pins has no wiring" }
        puts "eco: net $name pins $pins no wiring"
        continue
    }
    incr routed
    set layers {}
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set layer [[$via getBottomLayer] getUpperLayer]
        } else {
            set layer [$shape getTechLayer]
        }
        dict set layers [$layer getName] 1
    }
    puts [format "eco: net %s pins %d layers %s length %.3f um" \
        $name $pins [lsort [dict keys $layers]] [expr {[$wire getLength] / double($dbu)}]]
}
puts "eco: routed $routed of [dict size $changed] changed nets"

# Kept under another name for inspection
if {$violations} {
    write_def [file join $results 2_route_violations.def]
    error "eco: $violations router violations in [file tail $drc_report]"
}

set step_start [clock milliseconds]
write_def [file join $results 2_route.def]
puts "eco: wrote 2_route.def in [elapsed $step_start] s"
puts "eco: done in [elapsed $run_start] s"
