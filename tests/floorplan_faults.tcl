# ============================================================================
# floorplan_faults.tcl : one floorplan or scan fault in a placed DEF
# ============================================================================
#
# Run in the layout tool with TECH_LEF, LAYOUT_DEF, FAULT and FAULT_DEF set.
# FAULT is macro_r0, chain_401, pin_side or spare_open.

set root [file dirname [file dirname [file normalize [info script]]]]
source [file join $root flow config.tcl]
source [file join $root flow libraries.tcl]

foreach file $lef_files { read_lef $file }
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

# Flops of a chain in order, from its scan input through buffers
proc chain_flops {chain} {
    global scan_cell_pattern
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while 1 {
        set next ""
        set queue [list $net]
        while {[llength $queue] && $next eq ""} {
            set queue [lassign $queue net]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[regexp $scan_cell_pattern [[$inst getMaster] getName]]} {
                    if {[[$iterm getMTerm] getName] eq "SI"} { set next $inst }
                    continue
                }
                set inputs  [lmap pin [$inst getITerms] { if {[$pin isInputSignal]}  { set pin } else continue }]
                set outputs [lmap pin [$inst getITerms] { if {[$pin isOutputSignal]} { set pin } else continue }]
                if {[llength $inputs] == 1 && [llength $outputs] == 1} { lappend queue [[lindex $outputs 0] getNet] }
            }
        }
        if {$next eq ""} { return $flops }
        lappend flops $next
        set net [[$next findITerm QN] getNet]
    }
}

switch $::env(FAULT) {
    macro_r0 {
        # Buffer A of stream 0 loses its mirror and keeps its outline
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq $bank_cell && [$inst getOrient] eq "MY"} {
                set left [[$inst getBBox] xMin]
                $inst setPlacementStatus PLACED
                $inst setOrient R0
                lassign [$inst getLocation] x y
                $inst setLocation [expr {$x + $left - [[$inst getBBox] xMin]}] $y
                $inst setPlacementStatus FIRM
                puts "floorplan_faults: [$inst getName] turned R0"
                break
            }
        }
    }
    chain_401 {
        # Chain 0 takes the head of the next chains until it holds 401 flops.
        # Each donor keeps the rest behind its own scan input.
        set head {}
        set length [llength [chain_flops 0]]
        set donor 1
        while {$length + [llength $head] < 401} {
            set flops [chain_flops $donor]
            set take [expr {min(401 - $length - [llength $head], [llength $flops] - 1)}]
            lappend head {*}[lrange $flops 0 $take-1]
            [[lindex $flops $take] findITerm SI] connect [[$block findBTerm "scan_in\[$donor\]"] getNet]
            incr donor
        }
        set first [lindex [chain_flops 0] 0]
        [[lindex $head 0] findITerm SI] connect [[$block findBTerm "scan_in\[0\]"] getNet]
        for {set i 1} {$i < [llength $head]} {incr i} {
            [[lindex $head $i] findITerm SI] connect [[[lindex $head $i-1] findITerm QN] getNet]
        }
        [$first findITerm SI] connect [[[lindex $head end] findITerm QN] getNet]
        puts "floorplan_faults: chain 0 now holds [llength [chain_flops 0]] flops"
    }
    pin_side {
        # A response bit moves to the north edge
        set bterm [$block findBTerm "map_rsp_data\[0\]"]
        set die   [$block getDieArea]
        set dbu   [$block getDbUnitsPerMicron]
        set layer [[ord::get_db_tech] findLayer $pin_layer_vertical]
        set x [expr {int(round((0.012 + 0.048 * int([$die xMax] / 2.0 / $dbu / 0.048)) * $dbu))}]
        set half [expr {[$layer getWidth] / 2}]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] { odb::dbBox_destroy $box }
            odb::dbBox_create $bpin $layer [expr {$x - $half}] [expr {[$die yMax] - int($pin_length * $dbu)}] \
                [expr {$x + $half}] [$die yMax]
        }
        puts "floorplan_faults: map_rsp_data\[0\] moved to the north edge"
    }
    spare_open {
        # A spare NAND2 loses the tie on its input A
        foreach inst [$block getInsts] {
            if {[string match spare_*_nand2_* [$inst getName]]} {
                [$inst findITerm A] disconnect
                puts "floorplan_faults: [$inst getName]/A left open"
                break
            }
        }
    }
    default {
        error "floorplan_faults: unknown fault $::env(FAULT)"
    }
}

write_def $::env(FAULT_DEF)
