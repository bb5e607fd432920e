# ============================================================================
# routed_image.tcl : picture of the routed layout from its DEF
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir config.tcl]
source [file join $flow_dir libraries.tcl]

foreach file $lef_files { read_lef $file }
read_def $::env(LAYOUT_DEF)

# Display controls exist only once the viewer is up, so the picture is
# drawn from inside it. M1 to M3 are left out, since at this scale their
# wires only blur the cells below.
proc draw_layout {} {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    foreach layer {M1 M2 M3 V1 V2 V3} {
        gui::set_display_controls "Layers/$layer" visible false
    }
    save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE)
}
gui::show draw_layout false
