# ============================================================================
# floorplan.tcl : outline, macros, pins, taps, grid and scan swap
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir config.tcl]
source [file join $flow_dir libraries.tcl]
source [file join $flow_dir checks.tcl]

foreach file $lef_files     { read_lef $file }
foreach file $liberty_files { read_liberty $file }
read_verilog $::env(NETLIST)
link_design $design
source [file join $flow_dir timing.tcl]
check_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------------

# Flip-flops count at the scan cell's area, since the swap follows
set scan_master [[ord::get_db] findMaster $scan_cell]
set scan_area   [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[regexp $scan_flop_pattern [$master getName]]} {
        set cell_area [expr {$cell_area + $scan_area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

proc make_floorplan {side} {
    global core_margin site_name flow_dir tap_cell tap_distance macro_halo
    global bank_cell bank_pattern bank_buffers bank_channel table_cell table_pattern table_channel table_centre
    set die [expr {$side + 2 * $core_margin}]
    initialize_floorplan -site $site_name -die_area [list 0 0 $die $die] \
        -core_area [list $core_margin $core_margin [expr {$core_margin + $side}] [expr {$core_margin + $side}]]
    source [file join $flow_dir tracks.tcl]
    source [file join $flow_dir macros.tcl]
    tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
        -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]
}

proc tap_area {} {
    global tap_cell
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] eq $tap_cell} {
            set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        }
    }
    return $area
}

# Taps depend on the rows, so a first outline without them counts the taps,
# and the second adds their area. Sides are whole rows (0.27 um), which are
# also whole sites.
set row_height 0.27
if {$core_side eq ""} {
    set trial [expr {sqrt(($cell_area + $macro_area) / $target_utilization)}]
    make_floorplan [expr {round($trial / $row_height) * $row_height}]
    set taps [tap_area]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $tap_cell} {
            odb::dbInst_destroy $inst
        } elseif {[[$inst getMaster] isBlock]} {
            $inst setPlacementStatus UNPLACED
        }
    }
    set side [expr {sqrt(($cell_area + $macro_area + $taps) / $target_utilization)}]
    set side [expr {round($side / $row_height) * $row_height}]
} else {
    set side $core_side
}
make_floorplan $side
set_routing_layers -signal $routing_layers
set taps [tap_area]
set utilization [expr {($cell_area + $macro_area + $taps) / ($side * $side)}]

set sizing [open [file join $::env(REPORTS_DIR) core_size.txt] w]
puts $sizing [format "%-28s %10.1f um2" "cells after scan swap" $cell_area]
puts $sizing [format "%-28s %10.1f um2" "taps and end caps" $taps]
puts $sizing [format "%-28s %10.1f um2" "macros" $macro_area]
puts $sizing [format "%-28s %10.3f um" "core side" $side]
puts $sizing [format "%-28s %10.2f %%" "utilization" [expr {100 * $utilization}]]
close $sizing
puts "floorplan: core side [format %.2f $side] um, utilization [format %.2f [expr {100 * $utilization}]] %"

# ----------------------------------------------------------------------------
# Pins, grid and scan cells
# ----------------------------------------------------------------------------

source [file join $flow_dir pins.tcl]
source [file join $flow_dir pdn.tcl]
source [file join $flow_dir scan_swap.tcl]

check_macros
check_supplies

write_db  [file join $::env(RESULTS_DIR) 2_floorplan.odb]
write_def [file join $::env(RESULTS_DIR) 2_floorplan.def]
