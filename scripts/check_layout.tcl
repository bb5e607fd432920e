# ============================================================================
# check_layout.tcl : Vt mix, strap coverage, utilization and area bound
# ============================================================================
#
# Usage: LAYOUT=FILE.def|FILE.odb CORE_SIZE_REPORT=FILE, run in the layout
#        tool with -exit; a DEF also needs TECH_LEF

set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source [file join $flow_dir config.tcl]

set slvt_limit        0.32
set utilization_floor 0.515
set utilization_limit 0.70

# Release 3.0's one area bound (Yarra-TXFA specification, section 7): the
# standard cells after the scan swap and the spare cells at most 52.5% of
# the kept 263.52 um core less the macros and the taps
set area_bound 8370.0

set passed 0
set failed 0
proc judge {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS  $name: $detail"
    } else {
        incr failed
        puts "FAIL  $name: $detail"
    }
}

set layout $::env(LAYOUT)
if {![file exists $layout]} {
    puts "FAIL  layout: no layout $layout"
    exit 1
}
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    source [file join $flow_dir libraries.tcl]
    foreach file $lef_files { read_lef $file }
    read_def $layout
}
set block [ord::get_db_block]
if {$block in {NULL ""}} {
    puts "FAIL  layout: $layout holds no block"
    exit 1
}
proc um2 {value} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double($value) / $dbu / $dbu}
}

# ----------------------------------------------------------------------------
# Threshold flavours
# ----------------------------------------------------------------------------

# Logic cells only: taps, fill and decaps have no threshold to choose
set flavours {L 0 R 0 SL 0}
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        dict incr flavours $flavour
    } else {
        lappend unknown [$master getName]
    }
}
set logic [tcl::mathop::+ {*}[dict values $flavours]]
if {[llength $unknown] || $logic == 0} {
    judge slvt_share 0 "[llength $unknown] cells of no known flavour, such as [lindex $unknown 0], among $logic"
} else {
    set share [expr {double([dict get $flavours SL]) / $logic}]
    judge slvt_share [expr {$share <= $slvt_limit}] \
        [format "%.1f %% of %d logic cells are SLVT (LVT %d, RVT %d, SLVT %d), limit %.0f %%" \
            [expr {100 * $share}] $logic [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL] \
            [expr {100 * $slvt_limit}]]
}

# ----------------------------------------------------------------------------
# Strap coverage
# ----------------------------------------------------------------------------

# A track is covered when a wire of minimum width on it would overlap a
# supply strap or come within minimum spacing of it.
proc strap_coverage {name} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer in {NULL ""}} { return [list -1 0 0 "no layer $name"] }
    set grid [$block findTrackGrid $layer]
    if {$grid in {NULL ""}} { return [list -1 0 0 "no tracks on $name"] }
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    set reach [expr {[$layer getSpacing] + [$layer getWidth] / 2}]

    set spans {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                if {$horizontal} {
                    lappend spans [list [expr {[$box yMin] - $reach}] [expr {[$box yMax] + $reach}]]
                } else {
                    lappend spans [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
                }
            }
        }
    }
    set spans [lsort -integer -index 0 $spans]

    set covered 0
    set first 0
    foreach track [lsort -integer $tracks] {
        while {$first < [llength $spans] && [lindex $spans $first 1] <= $track} { incr first }
        for {set index $first} {$index < [llength $spans]} {incr index} {
            lassign [lindex $spans $index] low high
            if {$low >= $track} break
            if {$track < $high} { incr covered; break }
        }
    }
    list [expr {double($covered) / [llength $tracks]}] $covered [llength $tracks] [llength $spans]
}

foreach {name limit} [list M6 $m6_track_limit M7 $m7_track_limit] {
    lassign [strap_coverage $name] share covered tracks straps
    if {$share < 0} {
        judge [string tolower $name]_straps 0 $straps
    } elseif {$straps == 0} {
        judge [string tolower $name]_straps 0 "no supply strap on $name"
    } else {
        judge [string tolower $name]_straps [expr {$share <= $limit}] \
            [format "%.1f %% of %s tracks covered (%d of %d, %d strap shapes), limit %.0f %%" \
                [expr {100 * $share}] $name $covered $tracks $straps [expr {100 * $limit}]]
    }
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Cells, taps and macros over the core, fill and decaps left out, as the
# core was sized
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [um2 [expr {wide([$master getWidth]) * [$master getHeight]}]]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [um2 [expr {wide([$core dx]) * [$core dy]}]]
set utilization [expr {$core_area > 0 ? ($cell_area + $macro_area) / $core_area : 0}]
judge utilization [expr {$utilization >= $utilization_floor && $utilization <= $utilization_limit}] \
    [format "%.2f %% (cells and taps %.0f um2, macros %.0f um2, core %.0f um2), allowed %.1f to %.0f %%" \
        [expr {100 * $utilization}] $cell_area $macro_area $core_area \
        [expr {100 * $utilization_floor}] [expr {100 * $utilization_limit}]]

# ----------------------------------------------------------------------------
# Area bound
# ----------------------------------------------------------------------------

# The cells after the scan swap come from the floorplan's report, the spare
# cells from this layout
set swapped_area ""
if {[info exists ::env(CORE_SIZE_REPORT)] && [file exists $::env(CORE_SIZE_REPORT)]} {
    set handle [open $::env(CORE_SIZE_REPORT)]
    regexp -line {^cells after scan swap\s+([0-9.]+) um2$} [read $handle] -> swapped_area
    close $handle
}
set spare_area 0.0
set spare_cells 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [um2 [expr {wide([$master getWidth]) * [$master getHeight]}]]}]
    incr spare_cells
}
if {$swapped_area eq ""} {
    judge area_bound 0 "no 'cells after scan swap' line in [expr {[info exists ::env(CORE_SIZE_REPORT)] ? $::env(CORE_SIZE_REPORT) : "CORE_SIZE_REPORT (not set)"}]"
} else {
    set bounded [expr {$swapped_area + $spare_area}]
    judge area_bound [expr {$bounded <= $area_bound && $spare_cells > 0}] \
        [format "%.1f um2 (%.1f after the scan swap, %.1f in %d spare cells), bound %.0f um2" \
            $bounded $swapped_area $spare_area $spare_cells $area_bound]
}

puts "check_layout: [file tail $layout], $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
