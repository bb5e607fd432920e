# ============================================================================
# spare_image.tcl : picture of a placed layout marking spare clusters
# ============================================================================
#
# Usage: openroad -no_init -exit scripts/spare_image.tcl
#        with TECH_LEF, LAYOUT_DEF and IMAGE set in the environment

set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source [file join $flow_dir config.tcl]
source [file join $flow_dir libraries.tcl]

foreach file $lef_files { read_lef $file }
read_def $::env(LAYOUT_DEF)

# Spare cells by cluster, with each cluster's extent in um
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set clusters {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster]} continue
    set box [$inst getBBox]
    set extent [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $clusters $cluster]} {
        lassign [dict get $clusters $cluster] lx ly ux uy
        set extent [list [expr {min($lx, [$box xMin])}] [expr {min($ly, [$box yMin])}] \
                         [expr {max($ux, [$box xMax])}] [expr {max($uy, [$box yMax])}]]
    }
    dict set clusters $cluster $extent
}
puts "spare_image: [dict size $clusters] clusters"

# Display controls exist only once the viewer is up, so the picture is
# drawn from inside it. Each cluster carries its number, as the cells alone
# take about one pixel at this scale.
proc draw_layout {} {
    global clusters dbu
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    gui::set_heatmap Placement GridX 4
    gui::set_heatmap Placement GridY 4
    gui::set_heatmap Placement rebuild
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} { gui::highlight_inst [$inst getName] 0 }
    }
    dict for {cluster extent} $clusters {
        lassign [lmap value $extent { expr {$value / double($dbu)} }] lx ly ux uy
        gui::add_label [expr {($lx + $ux) / 2}] [expr {$uy + 5.0}] $cluster center white 12 spare_$cluster
    }
    save_image -width 800 $::env(IMAGE)
}
gui::show draw_layout false
