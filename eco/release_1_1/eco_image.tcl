# ============================================================================
# eco_image.tcl : picture of the routed layout around the ECO cells
# ============================================================================

set eco_dir  [file dirname [file normalize [info script]]]
set flow_dir [file join [file dirname $eco_dir] flow]
source [file join $flow_dir config.tcl]
source [file join $flow_dir libraries.tcl]

foreach file $lef_files { read_lef $file }
read_def $::env(LAYOUT_DEF)

# Window around the new cells, 6 um beyond them on every side
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set eco_names {}
set edges {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^eco_fill_late_|^u_regs\.status\\\[7\\\]} $name]} continue
    lappend eco_names $name
    set box [$inst getBBox]
    lappend edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $eco_names]} { error "eco_image: no ECO cells in $::env(LAYOUT_DEF)" }
set margin [expr {6 * $dbu}]
set area [list \
    [expr {([tcl::mathfunc::min {*}[lmap edge $edges {lindex $edge 0}]] - $margin) / double($dbu)}] \
    [expr {([tcl::mathfunc::min {*}[lmap edge $edges {lindex $edge 1}]] - $margin) / double($dbu)}] \
    [expr {([tcl::mathfunc::max {*}[lmap edge $edges {lindex $edge 2}]] + $margin) / double($dbu)}] \
    [expr {([tcl::mathfunc::max {*}[lmap edge $edges {lindex $edge 3}]] + $margin) / double($dbu)}]]

# The new cells and their nets are highlighted over the placed cells. The
# other wires are hidden, since in a window this small they cover the cells.
proc draw_layout {} {
    global area eco_names
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Misc/Instances/Names" visible true
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    foreach name $eco_names {
        select -type Inst -name $name -highlight 0
    }
    select -type Net -name eco_net_* -highlight 1
    save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE)
}
gui::show draw_layout false
