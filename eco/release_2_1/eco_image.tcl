# ============================================================================
# eco_image.tcl : picture of the late_stop wiring on the layout
# ============================================================================

set eco_dir  [file dirname [file normalize [info script]]]
set flow_dir [file join [file dirname $eco_dir] flow]
source [file join $flow_dir config.tcl]
source [file join $flow_dir libraries.tcl]

foreach file $lef_files { read_lef $file }
read_def $::env(LAYOUT_DEF)

set handle [open $::env(CHANGED_NETS)]
set changed [split [string trim [read $handle]] \n]
close $handle

# Window around every cell on a changed net, tie nets and the reset tap
# left out, 4 um beyond them on every side
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cells {}
set edges {}
foreach name $changed {
    set net [$block findNet $name]
    if {$net in {NULL ""}} { error "eco_image: no net $name in $::env(LAYOUT_DEF)" }
    if {[llength [$net getITerms]] > 8 || [regexp {_tie(lo|hi)$} $name]} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getName] in $cells} continue
        lappend cells [$inst getName]
        set box [$inst getBBox]
        lappend edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set margin [expr {4 * $dbu}]
set area [list \
    [expr {([tcl::mathfunc::min {*}[lmap edge $edges {lindex $edge 0}]] - $margin) / double($dbu)}] \
    [expr {([tcl::mathfunc::min {*}[lmap edge $edges {lindex $edge 1}]] - $margin) / double($dbu)}] \
    [expr {([tcl::mathfunc::max {*}[lmap edge $edges {lindex $edge 2}]] + $margin) / double($dbu)}] \
    [expr {([tcl::mathfunc::max {*}[lmap edge $edges {lindex $edge 3}]] + $margin) / double($dbu)}]]

# The spare cells in use and the changed nets are highlighted over the
# placed cells, with the other wires hidden
proc draw_layout {} {
    global area cells changed
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    foreach name $cells {
        if {[regexp {^spare_} $name]} { select -type Inst -name $name -highlight 0 }
    }
    foreach name $changed {
        select -type Net -name $name -highlight 1
    }
    save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE)
}
gui::show draw_layout false
