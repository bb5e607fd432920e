# ============================================================================
# pins.tcl : port placement by interface and edge
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_ux  [expr {double([$die xMax]) / $dbu}]
set die_uy  [expr {double([$die yMax]) / $dbu}]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_ux - $core_lx}]

# Track origin and step of the pin layers, as tracks.tcl makes them
set pin_tracks [dict create $pin_layer_horizontal {0.012 0.048} $pin_layer_vertical {0.012 0.048}]

proc bit_index {name} {
    if {[regexp {\[(\d+)\]$} $name -> bit]} { return $bit }
    return -1
}

# Port names of a pattern in order of their bit
proc ports_of {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    if {![llength $names]} { error "pins: no port matches $pattern" }
    return [lsort -command {apply {{a b} {expr {[bit_index $a] - [bit_index $b]}}}} $names]
}

# Spreads the pins in order from one point of an edge towards another, on
# the tracks of the edge's layer.
proc place_along {names edge from to} {
    global pin_layer_horizontal pin_layer_vertical pin_tracks pin_length die_ux die_uy
    if {$edge in {west east}} {
        set layer $pin_layer_horizontal
    } else {
        set layer $pin_layer_vertical
    }
    lassign [dict get $pin_tracks $layer] origin step
    set count [llength $names]
    set spacing [expr {($to - $from) / double($count)}]
    if {$count > 1 && abs($spacing) < $step} {
        error "pins: [llength $names] pins do not fit between $from and $to on the $edge edge"
    }
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $spacing}]
        set along [expr {$origin + round(($along - $origin) / $step) * $step}]
        switch $edge {
            west  { set location [list [expr {$pin_length / 2}] $along];            set size [list $pin_length $width] }
            east  { set location [list [expr {$die_ux - $pin_length / 2}] $along];  set size [list $pin_length $width] }
            north { set location [list $along [expr {$die_uy - $pin_length / 2}]];  set size [list $width $pin_length] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
        incr index
    }
}

# ----------------------------------------------------------------------------
# West edge: encoder lanes
# ----------------------------------------------------------------------------

# Lanes share the edge above the SRAM row, lane 0 at the top
set bank_height [expr {double([[[ord::get_db] findMaster $bank_cell] getHeight]) / $dbu}]
set band_bottom [expr {$core_ly + $bank_height + 2.0}]
set lanes [llength [ports_of {enc_valid*}]]
set slot  [expr {($core_uy - $band_bottom) / $lanes}]
for {set lane 0} {$lane < $lanes} {incr lane} {
    set names [list "enc_valid\[$lane\]" "enc_ready\[$lane\]" "enc_last\[$lane\]"]
    for {set bit [expr {64 * $lane}]} {$bit < 64 * ($lane + 1)} {incr bit} {
        lappend names "enc_data\[$bit\]"
    }
    set top [expr {$core_uy - $lane * $slot}]
    place_along $names west $top [expr {$top - $slot}]
}

# ----------------------------------------------------------------------------
# North edge: test, clocks, descriptors, ring
# ----------------------------------------------------------------------------

set names {scan_en test_mode}
foreach in [ports_of {scan_in*}] out [ports_of {scan_out*}] {
    lappend names $in $out
}
place_along $names north [expr {$core_lx + 1.0}] [expr {$core_lx + 0.12 * $core_width}]

place_along {clk rst_n} north [expr {$core_lx + 0.40 * $core_width}] [expr {$core_lx + 0.40 * $core_width + 2.0}]

# Descriptor pins span the two tables below them
set table_ends {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $table_cell} continue
    lappend table_ends [expr {double([[$inst getBBox] xMin]) / $dbu}] [expr {double([[$inst getBBox] xMax]) / $dbu}]
}
set table_ends [lsort -real $table_ends]
set names [concat {desc_valid desc_last desc_ready} [ports_of {desc_data*}]]
place_along $names north [lindex $table_ends 0] [lindex $table_ends end]

# A flit bit enters and leaves side by side
set names {ring_clk ring_rst_n ring_in_valid ring_out_valid}
foreach in [ports_of {ring_in_data*}] out [ports_of {ring_out_data*}] {
    lappend names $in $out
}
place_along $names north [expr {$core_lx + 0.70 * $core_width}] [expr {$core_lx + 0.96 * $core_width}]

# ----------------------------------------------------------------------------
# East edge: spatial mapper
# ----------------------------------------------------------------------------

# Requests enter just above the SRAM row, where the read address leaves
set names [concat {map_req_valid map_req_last} [ports_of {map_req_tone*}] map_sym_ready]
place_along $names east [expr {$band_bottom + 2.0}] [expr {$band_bottom + 30.0}]

# Each response bit leaves at the height of its SRAM read pin, the four
# streams four tracks apart.
set bank_master [[ord::get_db] findMaster $bank_cell]
set response_top 0
foreach name [ports_of {map_rsp_data*}] {
    set bit    [bit_index $name]
    set stream [expr {$bit / 39}]
    set pin    [$bank_master findMTerm "rd_out\[[expr {$bit % 39}]\]"]
    set box    [$pin getBBox]
    set y [expr {$core_ly + ([$box yMin] + [$box yMax]) / 2.0 / $dbu + $stream * 0.192}]
    place_along [list $name] east $y $y
    set response_top [expr {max($response_top, $y)}]
}
place_along {map_rsp_valid} east [expr {$response_top + 1.0}] [expr {$response_top + 1.0}]

# ----------------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} {
        error "pins: port [$bterm getName] has no place"
    }
}
