# ============================================================================
# layout_image.tcl : picture of a placed layout from its DEF
# ============================================================================
#
# Usage: openroad -no_init -exit scripts/layout_image.tcl
#        with TECH_LEF, LAYOUT_DEF and IMAGE set in the environment

set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source [file join $flow_dir config.tcl]
source [file join $flow_dir libraries.tcl]

foreach file $lef_files { read_lef $file }
read_def $::env(LAYOUT_DEF)

# Display controls exist only once the viewer is up, so the picture is
# drawn from inside it.
proc draw_layout {} {
    # Macros and pins over the cell density, without grid and tracks
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    gui::set_heatmap Placement GridX 4
    gui::set_heatmap Placement GridY 4
    gui::set_heatmap Placement rebuild
    save_image -width 800 $::env(IMAGE)
}
gui::show draw_layout false
