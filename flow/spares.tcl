# ============================================================================
# spares.tcl : spare cell clusters for metal-only ECOs
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc cell_family {master} {
    regsub {x[0-9].*$} [$master getName] "" family
    string tolower $family
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Each macro kind keeps out the bounding box of its instances grown by the
# halo, which takes in the bank and descriptor channels between them.
lassign $macro_halo halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
set spans {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box  [$inst getBBox]
    set kind [$master getName]
    set span [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $spans $kind]} {
        lassign [dict get $spans $kind] lx ly ux uy
        set span [list [expr {min($lx, [$box xMin])}] [expr {min($ly, [$box yMin])}] \
                       [expr {max($ux, [$box xMax])}] [expr {max($uy, [$box yMax])}]]
    }
    dict set spans $kind $span
}
set keepouts {}
dict for {kind span} $spans {
    lassign $span lx ly ux uy
    lappend keepouts [list [expr {$lx - $halo_x}] [expr {$ly - $halo_y}] [expr {$ux + $halo_x}] [expr {$uy + $halo_y}]]
}

proc in_keepout {lx ly ux uy keepouts} {
    foreach zone $keepouts {
        lassign $zone zx zy zux zuy
        if {$lx < $zux && $zx < $ux && $ly < $zuy && $zy < $uy} { return 1 }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Cluster sites
# ----------------------------------------------------------------------------

set masters {}
set cluster_width 0
foreach {cell count} $spare_cluster {
    set master [[ord::get_db] findMaster $cell]
    if {$master in {NULL ""}} { error "spares: no cell $cell" }
    for {set n 0} {$n < $count} {incr n} { lappend masters $master }
    incr cluster_width [expr {$count * [$master getWidth]}]
}
foreach cell [list $spare_tie_low $spare_tie_high] {
    set master [[ord::get_db] findMaster $cell]
    if {$master in {NULL ""}} { error "spares: no cell $cell" }
    incr cluster_width [$master getWidth]
}

# Rows of the cluster are filled in turn up to this width, which the widest
# cell added to the mean always allows
set widest [tcl::mathfunc::max {*}[lmap master $masters { $master getWidth }]]
set row_width [expr {int(ceil(double($cluster_width) / $spare_rows)) + $widest}]
set footprint_y [expr {$spare_rows * $row_height}]

# A tile whose centre is kept out takes the free spot nearest to it within
# the tile, searched in steps of ten sites and one row.
lassign $spare_tiles columns rows
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double([$core dy]) / $rows}]
set search_step [expr {10 * $site_width}]
set sites {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set tile_lx [expr {[$core xMin] + $column * $pitch_x}]
        set tile_ly [expr {[$core yMin] + $row * $pitch_y}]
        set centre_lx [expr {$tile_lx + ($pitch_x - $row_width) / 2.0}]
        set centre_ly [expr {$tile_ly + ($pitch_y - $footprint_y) / 2.0}]
        set best ""
        for {set ly [expr {[$core yMin] + int(ceil(($tile_ly - [$core yMin]) / $row_height)) * $row_height}]} \
            {$ly + $footprint_y <= $tile_ly + $pitch_y} {incr ly $row_height} {
            for {set lx [expr {[$core xMin] + int(ceil(($tile_lx - [$core xMin]) / $site_width)) * $site_width}]} \
                {$lx + $row_width <= $tile_lx + $pitch_x} {incr lx $search_step} {
                if {[in_keepout $lx $ly [expr {$lx + $row_width}] [expr {$ly + $footprint_y}] $keepouts]} continue
                set distance [expr {abs($lx - $centre_lx) + abs($ly - $centre_ly)}]
                if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $lx $ly] }
            }
        }
        if {$best eq ""} continue
        lassign $best - lx ly
        lappend sites [list $lx $ly [expr {$lx + $row_width / 2}] [expr {$ly + $footprint_y / 2}]]
    }
}
if {![llength $sites]} { error "spares: no tile centre lies in the cell area" }

# Largest distance from a point of the cell area to its nearest cluster,
# taken on a 2 um grid
set step [expr {2 * $dbu}]
set reach 0
for {set y [$core yMin]} {$y < [$core yMax]} {incr y $step} {
    for {set x [$core xMin]} {$x < [$core xMax]} {incr x $step} {
        if {[in_keepout $x $y [expr {$x + 1}] [expr {$y + 1}] $keepouts]} continue
        set nearest ""
        foreach site $sites {
            set d [expr {abs($x - [lindex $site 2]) + abs($y - [lindex $site 3])}]
            if {$nearest eq "" || $d < $nearest} { set nearest $d }
        }
        set reach [expr {max($reach, $nearest)}]
    }
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

# A cluster inside a placement region joins that region's group, or
# legalization would push it out of the exclusive region.
proc region_group {x y} {
    set block [ord::get_db_block]
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                return [$block findGroup [$region getName]]
            }
        }
    }
    return ""
}

set clock_net  [[$block findBTerm $spare_clock] getNet]
set enable_net [[$block findBTerm scan_en] getNet]
set tie_low    [[ord::get_db] findMaster $spare_tie_low]
set tie_high   [[ord::get_db] findMaster $spare_tie_high]
set kept_cells {}
set kept_nets  {}
set area 0.0
set report [list [format "%-8s %8s %8s  %s" cluster x y region]]

# Names run by family within a cluster (spare_03_nand2_1)
proc spare_cell {master} {
    upvar prefix prefix counts counts cells cells block block
    set family [cell_family $master]
    set index [expr {[dict exists $counts $family] ? [dict get $counts $family] : 0}]
    dict set counts $family [expr {$index + 1}]
    set inst [odb::dbInst_create $block $master ${prefix}_${family}_$index]
    lappend cells $inst
    return $inst
}

set cluster 0
foreach site $sites {
    lassign $site lx ly x y
    set prefix [format spare_%02d $cluster]
    set group  [region_group $x $y]
    set counts {}
    set cells  {}

    # Each tie cell drives a net of its own within the cluster
    set ties {}
    foreach master [list $tie_low $tie_high] {
        set inst [spare_cell $master]
        set net  [odb::dbNet_create $block ${prefix}_[cell_family $master]]
        [$inst findITerm [expr {$master eq $tie_low ? "L" : "H"}]] connect $net
        lappend ties $net
    }
    lassign $ties low high

    # Flops take D low, the core clock at the root of its tree and the scan
    # enable. Gate inputs go to the low and high ties gate by gate, which
    # halves the load on each, and every output stays open.
    set side 0
    foreach master $masters {
        set inst [spare_cell $master]
        if {[regexp $scan_cell_pattern [$master getName]]} {
            [$inst findITerm D]   connect $low
            [$inst findITerm CLK] connect $clock_net
            [$inst findITerm SE]  connect $enable_net
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect [lindex $ties $side] }
        }
        set side [expr {1 - $side}]
        lappend kept_cells [$inst getName]
    }

    # Rows are filled from the south west, each up to row_width
    set cursor_x $lx
    set cursor_y $ly
    foreach inst $cells {
        set width [[$inst getMaster] getWidth]
        if {$cursor_x + $width > $lx + $row_width} {
            set cursor_x $lx
            incr cursor_y $row_height
        }
        $inst setLocation $cursor_x $cursor_y
        $inst setPlacementStatus PLACED
        incr cursor_x $width
        if {$group ne ""} { $group addInst $inst }
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }

    lappend kept_cells {*}[lmap inst [lrange $cells 0 1] { $inst getName }]
    lappend kept_nets  [$low getName] [$high getName]
    lappend report [format "%-8s %8.2f %8.2f  %s" $prefix [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
        [expr {$group eq "" ? "-" : [$group getName]}]]
    incr cluster
}
global_connect

# Repair would remove gates that drive nothing and rebuffer the tie nets,
# so both are kept. Flops stay free: the tree builder cannot connect a
# kept flop's clock pin.
set_dont_touch [get_cells $kept_cells]
set_dont_touch [get_nets $kept_nets]

set handle [open [file join $::env(REPORTS_DIR) spare_clusters.txt] w]
puts $handle [join $report \n]
close $handle
puts [format "spares: %d clusters of %d cells, %.1f um2, pitch %.2f x %.2f um, cell area within %.1f um of a cluster" \
    $cluster [expr {[llength $masters] + 2}] $area [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] \
    [expr {double($reach) / $dbu}]]
