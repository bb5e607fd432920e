# ============================================================================
# repair.tcl : setup and hold at the touched endpoints
# ============================================================================

set eco_dir  [file dirname [file normalize [info script]]]
set flow_dir [file join [file dirname $eco_dir] flow]
source [file join $flow_dir config.tcl]
source [file join $flow_dir libraries.tcl]
source [file join $flow_dir corners.tcl]
source [file join $eco_dir common.tcl]

read_db [file join $::env(ECO_RESULTS) 3_route.odb]
with_output_to_variable graph_messages { report_worst_slack }
set ::clock_tree_built 1
source [file join $flow_dir timing.tcl]
set_routing_layers -signal $routing_layers -clock $clock_layers

set block   [ord::get_db_block]
set reports $::env(ECO_REPORTS)

proc routed_parasitics {spef} {
    global platform_dir
    extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
    write_spef $spef
    read_spef $spef
}

# Register inputs on the touched nets, and the slacks there
proc touched_endpoints {names} {
    set pins {}
    foreach name $names {
        foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
                && [[$iterm getMTerm] getName] in {D SI}} {
                lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $pins
}

proc endpoint_slacks {pins} {
    set lines {}
    foreach pin $pins {
        lappend lines [list [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]]
    }
    return $lines
}

set handle [open [file join $reports eco_nets.txt]]
set names [split [string trim [read $handle]] \n]
close $handle

routed_parasitics [file join $reports 4_repair_before.spef]
set endpoints [touched_endpoints $names]

set handle [open [file join $reports 4_repair.txt] w]
puts $handle "before repair"
puts $handle [corner_slacks]
foreach line [endpoint_slacks $endpoints] {
    puts $handle [format "  %-48s setup %8.1f ps  hold %8.1f ps" {*}$line]
}

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# A touched endpoint under the hold margin gets delay buffers ahead of its
# pin, placed into free sites beside it. Setup has no automatic repair here:
# a touched endpoint under the setup margin stops the stage.
set hold_buffer BUFx2_ASAP7_75t_R
set added {}
foreach line [endpoint_slacks $endpoints] {
    lassign $line pin setup hold
    if {$setup < $route_setup_margin} { error "eco: $pin misses setup by [expr {$route_setup_margin - $setup}] ps" }
    if {$hold >= $hold_margin} continue
    set index [llength $added]
    set buffer [insert_buffer -load_pins [get_pins $pin] -buffer_cell $hold_buffer \
        -buffer_name eco_hold_$index -net_name eco_hold_net_$index]
    lappend added [$block findInst eco_hold_$index]
}

if {[llength $added]} {
    global_route -start_incremental
    lassign [place_in_fillers $added] placements removed_fillers
    global_route -end_incremental
    detailed_route -output_drc [file join $reports 4_repair_drc.rpt]
    routed_parasitics [file join $reports 4_repair_after.spef]
    set fillers [open [file join $reports eco_fillers.txt] a]
    puts $fillers [join $removed_fillers \n]
    close $fillers
    puts $handle [join $placements \n]
}

puts $handle "after repair, [llength $added] buffers"
puts $handle [corner_slacks]
foreach line [endpoint_slacks $endpoints] {
    puts $handle [format "  %-48s setup %8.1f ps  hold %8.1f ps" {*}$line]
}
close $handle
puts "eco: [llength $added] hold buffers; [join [split [corner_slacks] \n] {; }]"

write_db [file join $::env(ECO_RESULTS) 4_repair.odb]
