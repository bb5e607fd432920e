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

# Sites follow the placed cells (Yarra-TXFA specification, section 7.1).
# The standard cells of the first global placement are summed by area into
# square bins. The clusters start at the centres of the tiles of a
# columns x rows grid that are not kept out, and move by area-weighted
# k-means over the bins (Lloyd's rounds), so that each serves about the
# same cell area. Each centre then moves to the nearest bin where the cell
# density reaches the floor, so that none stands where few cells are, and
# the cluster takes the free footprint nearest to it.
set bin [expr {round($spare_bin * $dbu)}]
set bins_x [expr {int(ceil(double([$core dx]) / $bin))}]
set bins_y [expr {int(ceil(double([$core dy]) / $bin))}]
set bin_area [dict create]
set total_cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_cell || [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    set bx [expr {min($bins_x - 1, max(0, (([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $bin))}]
    set by [expr {min($bins_y - 1, max(0, (([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $bin))}]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set total_cell_area [expr {$total_cell_area + $area}]
    if {[dict exists $bin_area "$bx $by"]} { set area [expr {$area + [dict get $bin_area "$bx $by"]}] }
    dict set bin_area "$bx $by" $area
}
if {![dict size $bin_area]} { error "spares: no placed standard cells to follow" }

# Bin centres with their cell area, in database units. Bins in a macro
# keep-out (the bank and descriptor channels) take no cluster, so they
# pull none either.
set points {}
dict for {key area} $bin_area {
    lassign $key bx by
    set mx [expr {[$core xMin] + $bx * $bin + $bin / 2}]
    set my [expr {[$core yMin] + $by * $bin + $bin / 2}]
    if {[in_keepout $mx $my [expr {$mx + 1}] [expr {$my + 1}] $keepouts]} continue
    lappend points [list $mx $my $area]
}

# Density of the placed cells around a point, over the bins of a window of
# spare_window um whose centres are not kept out, against the mean over
# the cell area. No cluster may stand where the density is under
# spare_density_floor of the mean.
set free_bins 0
for {set by 0} {$by < $bins_y} {incr by} {
    for {set bx 0} {$bx < $bins_x} {incr bx} {
        set mx [expr {[$core xMin] + $bx * $bin + $bin / 2}]
        set my [expr {[$core yMin] + $by * $bin + $bin / 2}]
        if {![in_keepout $mx $my [expr {$mx + 1}] [expr {$my + 1}] $keepouts]} { incr free_bins }
    }
}
set bin_um2 [expr {double($bin) * $bin / $dbu / $dbu}]
set mean_density [expr {$total_cell_area / ($free_bins * $bin_um2)}]
set density_floor [expr {$spare_density_floor * $mean_density}]
set half_window [expr {int(round($spare_window / 2.0 / $spare_bin))}]

proc window_density {x y} {
    global core bin bins_x bins_y half_window keepouts bin_area bin_um2
    set cbx [expr {int(($x - [$core xMin]) / $bin)}]
    set cby [expr {int(($y - [$core yMin]) / $bin)}]
    set area 0.0
    set counted 0
    for {set by [expr {$cby - $half_window}]} {$by <= $cby + $half_window} {incr by} {
        for {set bx [expr {$cbx - $half_window}]} {$bx <= $cbx + $half_window} {incr bx} {
            if {$bx < 0 || $by < 0 || $bx >= $bins_x || $by >= $bins_y} continue
            set mx [expr {[$core xMin] + $bx * $bin + $bin / 2}]
            set my [expr {[$core yMin] + $by * $bin + $bin / 2}]
            if {[in_keepout $mx $my [expr {$mx + 1}] [expr {$my + 1}] $keepouts]} continue
            incr counted
            if {[dict exists $bin_area "$bx $by"]} { set area [expr {$area + [dict get $bin_area "$bx $by"]}] }
        }
    }
    expr {$counted ? $area / ($counted * $bin_um2) : 0.0}
}

# Bins whose window reaches the floor, where a cluster may stand
set all_points $points
set dense_points {}
foreach point $points {
    lassign $point x y
    if {[window_density $x $y] >= $density_floor} { lappend dense_points $point }
}
if {![llength $dense_points]} { error "spares: no bin reaches the density floor" }

# Start: the centre of each tile that is not kept out
lassign $spare_tiles columns rows
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double([$core dy]) / $rows}]
set centres {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + ($column + 0.5) * $pitch_x}]
        set y [expr {[$core yMin] + ($row + 0.5) * $pitch_y}]
        if {[in_keepout [expr {int($x)}] [expr {int($y)}] [expr {int($x) + 1}] [expr {int($y) + 1}] $keepouts]} continue
        lappend centres [list $x $y]
    }
}
if {![llength $centres]} { error "spares: every tile centre is kept out" }

proc nearest_centre {x y centres} {
    set best 0
    set best_distance ""
    set index 0
    foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy)}]
        if {$best_distance eq "" || $distance < $best_distance} { set best $index; set best_distance $distance }
        incr index
    }
    return $best
}

set rounds 0
for {set round 0} {$round < $spare_kmeans_rounds} {incr round} {
    set sums [lrepeat [llength $centres] {0.0 0.0 0.0}]
    foreach point $points {
        lassign $point x y area
        set index [nearest_centre $x $y $centres]
        lassign [lindex $sums $index] sx sy sa
        lset sums $index [list [expr {$sx + $area * $x}] [expr {$sy + $area * $y}] [expr {$sa + $area}]]
    }
    set moved 0.0
    set next {}
    foreach centre $centres sum $sums {
        lassign $sum sx sy sa
        if {$sa == 0.0} {
            # A centre that no cell area chose restarts at the bin whose area
            # lies farthest from its own centre, weighted by that area
            set farthest ""
            foreach point $points {
                lassign $point x y area
                lassign [lindex $centres [nearest_centre $x $y $centres]] nx ny
                set weight [expr {$area * (($x - $nx) * ($x - $nx) + ($y - $ny) * ($y - $ny))}]
                if {$farthest eq "" || $weight > [lindex $farthest 0]} { set farthest [list $weight $x $y] }
            }
            lappend next [lrange $farthest 1 2]
            set moved [expr {max($moved, $site_width * 2)}]
            continue
        }
        set nx [expr {$sx / $sa}]
        set ny [expr {$sy / $sa}]
        set moved [expr {max($moved, abs($nx - [lindex $centre 0]) + abs($ny - [lindex $centre 1]))}]
        lappend next [list $nx $ny]
    }
    set centres $next
    incr rounds
    if {$moved < $site_width} break
}

# Each centre then moves to the nearest bin whose window reaches the
# floor, since the mean of scattered cells can fall where there are none,
# and at least spare_separation um from the centres moved before it in x or y
set separation [expr {$spare_separation * $dbu}]
set moved_centres {}
foreach centre $centres {
    lassign $centre cx cy
    set best ""
    foreach point $dense_points {
        lassign $point x y
        set near 0
        foreach other $moved_centres {
            lassign $other ox oy
            if {abs($x - $ox) < $separation && abs($y - $oy) < $separation} { set near 1; break }
        }
        if {$near} continue
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $x $y] }
    }
    if {$best eq ""} { error "spares: no bin at the density floor lies spare_separation away from the other clusters" }
    lappend moved_centres [lrange $best 1 2]
}
set centres $moved_centres

# Free footprint nearest to each centre, searched in steps of ten sites and
# one row within a tile's pitch of it (two, three or four where that finds
# none), away from the other clusters
set search_step [expr {10 * $site_width}]
set sites {}
foreach centre $centres {
    lassign $centre cx cy
    set centre_lx [expr {$cx - $row_width / 2.0}]
    set centre_ly [expr {$cy - $footprint_y / 2.0}]
    set best ""
    for {set reach_scale 1} {$best eq "" && $reach_scale <= 4} {incr reach_scale} {
    set y0 [expr {max([$core yMin], int($cy - $reach_scale * $pitch_y))}]
    set y0 [expr {[$core yMin] + int(ceil(double($y0 - [$core yMin]) / $row_height)) * $row_height}]
    set x0 [expr {max([$core xMin], int($cx - $reach_scale * $pitch_x))}]
    set x0 [expr {[$core xMin] + int(ceil(double($x0 - [$core xMin]) / $site_width)) * $site_width}]
    for {set ly $y0} {$ly + $footprint_y <= min([$core yMax], $cy + $reach_scale * $pitch_y)} {incr ly $row_height} {
        for {set lx $x0} {$lx + $row_width <= min([$core xMax], $cx + $reach_scale * $pitch_x)} {incr lx $search_step} {
            set ux [expr {$lx + $row_width}]
            set uy [expr {$ly + $footprint_y}]
            if {[in_keepout $lx $ly $ux $uy $keepouts]} continue
            set taken 0
            foreach site $sites {
                lassign $site slx sly
                if {$lx < $slx + $row_width && $slx < $ux && $ly < $sly + $footprint_y && $sly < $uy} { set taken 1; break }
            }
            if {$taken} continue
            set distance [expr {abs($lx - $centre_lx) + abs($ly - $centre_ly)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $lx $ly] }
        }
    }
    }
    if {$best eq ""} { error "spares: no free footprint near ([expr {$cx / $dbu}], [expr {$cy / $dbu}])" }
    lassign $best - lx ly
    lappend sites [list $lx $ly [expr {$lx + $row_width / 2}] [expr {$ly + $footprint_y / 2}]]
}

set densities {}
foreach site $sites {
    lassign $site - - x y
    lappend densities [window_density $x $y]
}
set lowest [tcl::mathfunc::min {*}$densities]
if {$lowest < $density_floor} {
    foreach site $sites centre $centres density $densities {
        puts [format "spares: centre %8.2f %8.2f  site %8.2f %8.2f  density %.3f" \
            [expr {[lindex $centre 0] / $dbu}] [expr {[lindex $centre 1] / $dbu}] \
            [expr {[lindex $site 2] / double($dbu)}] [expr {[lindex $site 3] / double($dbu)}] $density]
    }
    error [format "spares: a cluster stands at a cell density of %.2f, under %.2f of the mean %.2f" \
        $lowest $spare_density_floor $mean_density]
}

# Largest distance from placed cell area to its nearest cluster, over the
# bins that hold cells
set reach 0
foreach point $all_points {
    lassign $point x y
    set nearest ""
    foreach site $sites {
        set d [expr {abs($x - [lindex $site 2]) + abs($y - [lindex $site 3])}]
        if {$nearest eq "" || $d < $nearest} { set nearest $d }
    }
    set reach [expr {max($reach, $nearest)}]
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
set report [list [format "%-8s %8s %8s  %-10s %8s" cluster x y region density]]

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
    lappend report [format "%-8s %8.2f %8.2f  %-10s %8.3f" $prefix [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
        [expr {$group eq "" ? "-" : [$group getName]}] [lindex $densities $cluster]]
    incr cluster
}
global_connect

# Repair would remove gates that drive nothing and rebuffer the tie nets,
# so both are kept. Flops stay free until the chains are stitched
# (hold_spare_flops in flow/checks.tcl).
set_dont_touch [get_cells $kept_cells]
set_dont_touch [get_nets $kept_nets]

lappend report [format "mean cell density %.3f over the free core, lowest at a cluster %.3f, floor %.3f" \
    $mean_density $lowest [expr {$spare_density_floor * $mean_density}]]
set handle [open [file join $::env(REPORTS_DIR) spare_clusters.txt] w]
puts $handle [join $report \n]
close $handle
puts [format "spares: %d clusters of %d cells, %.1f um2, placed by cell density in %d rounds, density at\
    each at least %.2f of the mean, cell area within %.1f um of a cluster" \
    $cluster [expr {[llength $masters] + 2}] $area $rounds [expr {$lowest / $mean_density}] \
    [expr {double($reach) / $dbu}]]
