# ============================================================================
# check_floorplan.tcl : placed layout against floorplan and scan targets
# ============================================================================
#
# Usage: make check-floorplan, which runs it in the layout tool with -exit
#        and TECH_LEF and LAYOUT_DEF set in the environment

set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source [file join $flow_dir config.tcl]
source [file join $flow_dir libraries.tcl]

# The core is sized to 52% on the netlist after the scan swap, and whole
# rows put that within 0.1 points, so 0.5 points either side catch a core
# that was not resized. Repair at placement only adds and grows cells, which
# takes up to 1 point more.
set utilization_low  0.515
set utilization_high 0.530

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

foreach file $lef_files { read_lef $file }
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }

set core    [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set die     [$block getDieArea]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set extra {}
foreach layer {M8 M9 V7 V8} {
    if {[$tech findLayer $layer] ni {NULL ""}} { lappend extra $layer }
}
judge stack [expr {![llength $extra]}] "technology layers above M7: [expr {[llength $extra] ? $extra : {none}}]"

set top_routing [lindex [split $routing_layers -] end]
judge routing_layers [expr {$top_routing in {M2 M3 M4 M5 M6 M7}}] "flow routes $routing_layers"

set high 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > 7} { incr high }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > 7} { incr high }
        }
    }
}
judge layer_shapes [expr {$high == 0}] "$high pin or supply shapes above M7"

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
judge utilization [expr {$utilization >= $utilization_low && $utilization <= $utilization_high}] \
    [format "%.2f %% (cells and taps %.0f um2, macros %.0f um2, core %.0f um2), allowed %.1f to %.1f %%" \
        [expr {100 * $utilization}] $cell_area $macro_area $core_area \
        [expr {100 * $utilization_low}] [expr {100 * $utilization_high}]]
judge square_core [expr {abs(($core_ux - $core_lx) - ($core_uy - $core_ly)) < 0.001}] \
    [format "core %.3f x %.3f um" [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc box_of {inst} {
    set box [$inst getBBox]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

set banks {}
set tables {}
foreach inst [$block getInsts] {
    set plain [string map {\\ ""} [$inst getName]]
    set cell [[$inst getMaster] getName]
    if {$cell eq $bank_cell && [regexp $bank_pattern $plain -> stream buffer]} {
        dict set banks $stream $buffer $inst
    } elseif {$cell eq $table_cell && [regexp $table_pattern $plain -> table]} {
        dict set tables $table $inst
    }
}

set faults {}
set expected_x $core_lx
foreach stream {0 1 2 3} {
    foreach buffer $bank_buffers orient {MY R0} {
        if {![dict exists $banks $stream $buffer]} {
            lappend faults "stream $stream buffer $buffer missing"
            continue
        }
        set inst [dict get $banks $stream $buffer]
        lassign [box_of $inst] lx ly ux uy
        if {[$inst getOrient] ne $orient} { lappend faults "[$inst getName] is [$inst getOrient], not $orient" }
        if {abs($ly - $core_ly) > 0.0005} { lappend faults "[$inst getName] is not flush with the south edge" }
        if {abs($lx - $expected_x) > 0.0005} {
            lappend faults [format "%s starts at x %.3f, not %.3f" [$inst getName] $lx $expected_x]
        }
        set expected_x [expr {$ux + ($orient eq "MY" ? $bank_channel : 0)}]
    }
}
judge bank_row [expr {![llength $faults]}] \
    [expr {[llength $faults] ? [join $faults "; "] : "8 grid SRAMs in stream pairs, A MY and B R0, 15 um channels, flush south and west"}]

set faults {}
foreach table {0 1} orient {MY R0} {
    if {![dict exists $tables $table]} {
        lappend faults "table $table missing"
        continue
    }
    set inst [dict get $tables $table]
    lassign [box_of $inst] lx ly ux uy
    if {[$inst getOrient] ne $orient} { lappend faults "[$inst getName] is [$inst getOrient], not $orient" }
    if {$core_uy - $uy > 0.048 || $uy > $core_uy} { lappend faults "[$inst getName] is not at the north edge" }
}
if {![llength $faults]} {
    set gap [expr {[lindex [box_of [dict get $tables 1]] 0] - [lindex [box_of [dict get $tables 0]] 2]}]
    if {abs($gap - $table_channel) > 0.0005} { lappend faults "tables $gap um apart" }
}
judge table_pair [expr {![llength $faults]}] \
    [expr {[llength $faults] ? [join $faults "; "] : "2 descriptor SRAMs at the north edge, pins facing"}]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

lassign $macro_halo halo_x halo_y
set zones {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [box_of $inst] lx ly ux uy
    lappend zones [list [expr {$lx - $halo_x}] [expr {$ly - $halo_y}] [expr {$ux + $halo_x}] [expr {$uy + $halo_y}]]
}
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "UNPLACED"} continue
    lassign [box_of $inst] lx ly ux uy
    foreach zone $zones {
        lassign $zone zx zy zux zuy
        if {$lx < $zux - 0.0005 && $zx + 0.0005 < $ux && $ly < $zuy - 0.0005 && $zy + 0.0005 < $uy} {
            lappend intruders [$inst getName]
            break
        }
    }
}
judge keepouts [expr {![llength $intruders]}] \
    "[llength $intruders] cells within $halo_x x $halo_y um of a macro[expr {[llength $intruders] ? ", such as [lindex $intruders 0]" : ""}]"

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

set die_ux [um [$die xMax]]
set die_uy [um [$die yMax]]
set bank_top [expr {$core_ly + [um [[[ord::get_db] findMaster $bank_cell] getHeight]]}]
set response_top [expr {$core_ly + 72.0}]

# Side and centre of each pin
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set side none
    set x 0
    set y 0
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
        set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
        if {[$box xMin] == [$die xMin]} { set side west }
        if {[$box xMax] == [$die xMax]} { set side east }
        if {[$box yMax] == [$die yMax]} { set side north }
        if {[$box yMin] == [$die yMin]} { set side south }
    }
    dict set pins [$bterm getName] [list $side $x $y]
}

# Each rule: port pattern, side, and a test on x and y
set rules {
    {enc_*            west  {$y > $bank_top}}
    {desc_*           north {1}}
    {ring_*           north {1}}
    {scan_*           north {$x < $core_lx + 0.15 * ($core_ux - $core_lx)}}
    {test_mode        north {$x < $core_lx + 0.15 * ($core_ux - $core_lx)}}
    {clk              north {1}}
    {rst_n            north {1}}
    {map_req_*        east  {$y > $bank_top}}
    {map_sym_ready    east  {$y > $bank_top}}
    {map_rsp_*        east  {$y < $response_top}}
}
set faults {}
set covered 0
dict for {name place} $pins {
    lassign $place side x y
    set rule ""
    foreach candidate $rules {
        if {[string match [lindex $candidate 0] $name]} { set rule $candidate; break }
    }
    if {$rule eq ""} { lappend faults "$name has no rule"; continue }
    incr covered
    if {$side ne [lindex $rule 1] || ![expr [lindex $rule 2]]} {
        lappend faults [format "%s on the %s edge at (%.1f, %.1f)" $name $side $x $y]
    }
}

# Lanes run from the top in order
set lanes [llength [lsearch -all -glob [dict keys $pins] {enc_valid*}]]
for {set lane 1} {$lane < $lanes} {incr lane} {
    set above [lindex [dict get $pins "enc_data\[[expr {64 * $lane - 1}]\]"] 2]
    set below [lindex [dict get $pins "enc_data\[[expr {64 * $lane}]\]"] 2]
    if {$above <= $below} { lappend faults "lane $lane pins are not below lane [expr {$lane - 1}]" }
}
judge pin_sides [expr {![llength $faults]}] \
    [expr {[llength $faults] ? "[llength $faults] faults: [join [lrange $faults 0 4] {; }]" : "$covered pins on their edges, $lanes lanes in order"}]

# ----------------------------------------------------------------------------
# Power straps
# ----------------------------------------------------------------------------

# A track counts as taken when a wire of the layer's width on it would come
# within the layer's spacing of a strap.
proc track_share {name} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $name]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    set reach [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
    set spans {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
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
    set taken 0
    set spans [lsort -integer -index 0 -unique $spans]
    foreach track $tracks {
        foreach span $spans {
            if {[lindex $span 0] > $track} break
            if {$track < [lindex $span 1]} { incr taken; break }
        }
    }
    expr {double($taken) / [llength $tracks]}
}
set m6_share [track_share M6]
set m7_share [track_share M7]
judge m6_straps [expr {$m6_share <= $m6_track_limit}] [format "%.1f %% of M6 tracks, limit %.0f %%" [expr {100 * $m6_share}] [expr {100 * $m6_track_limit}]]
judge m7_straps [expr {$m7_share <= $m7_track_limit}] [format "%.1f %% of M7 tracks, limit %.0f %%" [expr {100 * $m7_share}] [expr {100 * $m7_track_limit}]]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc is_scan {inst} {
    global scan_cell_pattern
    regexp $scan_cell_pattern [[$inst getMaster] getName]
}

# Clock port behind a clock pin, through buffers, inverters and gates
proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net in {NULL ""}} { return "" }
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inputs [lmap input [[$iterm getInst] getITerms] {
                if {[$input isInputSignal] && [$input getNet] ni {NULL ""}} { set input } else continue
            }]
            foreach input $inputs {
                if {[[$input getMTerm] getName] eq "CLK"} { set next $input }
            }
            if {$next eq "" && [llength $inputs] == 1} { set next [lindex $inputs 0] }
        }
        if {$next eq ""} { return "" }
        set net [$next getNet]
    }
    return ""
}

# Next scan input or scan output reached from a net, through buffers and
# inverters only
proc next_hop {net} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net in {NULL ""} || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out*} [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_scan $inst]} {
                if {[[$iterm getMTerm] getName] eq "SI"} { lappend found [list flop $inst] }
                continue
            }
            set outputs [lmap output [$inst getITerms] { if {[$output isOutputSignal]} { set output } else continue }]
            set inputs  [lmap input  [$inst getITerms] { if {[$input isInputSignal]}   { set input }  else continue }]
            if {[llength $inputs] == 1 && [llength $outputs] == 1} { lappend queue [[lindex $outputs 0] getNet] }
        }
    }
    return $found
}

proc stage_key {name stage} {
    set plain [string map {\\ ""} $name]
    if {[regexp "^(.*)${stage}(\\\[\\d+\\\])?" $plain -> prefix bit]} { return "$prefix|$bit" }
    return ""
}

set scan_flops 0
foreach inst [$block getInsts] { if {[is_scan $inst]} { incr scan_flops } }
set scan_ports [llength [lsearch -all -glob [dict keys $pins] {scan_in*}]]

set faults {}
set chained {}
set lengths {}
for {set chain 0} {$chain < $scan_ports} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set members {}
    set end ""
    while 1 {
        set hops [next_hop $net]
        if {[llength $hops] != 1} {
            lappend faults "chain $chain forks or stops after [llength $members] flops"
            break
        }
        lassign [lindex $hops 0] kind object
        if {$kind eq "port"} { set end $object; break }
        if {[dict exists $chained $object]} {
            lappend faults "chain $chain reaches [$object getName] twice"
            break
        }
        dict set chained $object $chain
        lappend members $object
        set net [[$object findITerm QN] getNet]
    }
    lappend lengths [llength $members]
    if {$end ne "" && $end ne "scan_out\[$chain\]"} { lappend faults "chain $chain ends at $end" }
    if {[llength $members] > $scan_chain_limit} {
        lappend faults "chain $chain holds [llength $members] flops, over $scan_chain_limit"
    }
    set clocks [lsort -unique [lmap flop $members { clock_port [[$flop findITerm CLK] getNet] }]]
    if {[llength $clocks] > 1} { lappend faults "chain $chain mixes clocks [join $clocks {, }]" }

    # A first stage is followed by its own last stage
    for {set i 0} {$i < [llength $members]} {incr i} {
        set key [stage_key [[lindex $members $i] getName] $sync_first_stage]
        if {$key eq ""} continue
        if {$i == [llength $members] - 1} {
            lappend faults "chain $chain ends on synchronizer stage [[lindex $members $i] getName]"
        } elseif {[stage_key [[lindex $members $i+1] getName] $sync_last_stage] ne $key} {
            lappend faults "chain $chain splits synchronizer [[lindex $members $i] getName]"
        }
    }
}
if {[dict size $chained] != $scan_flops} {
    lappend faults "[expr {$scan_flops - [dict size $chained]}] scan flops lie on no chain"
}
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
judge scan_chains [expr {![llength $faults]}] \
    [expr {[llength $faults] ? "[llength $faults] faults: [join [lrange $faults 0 4] {; }]" \
        : "$scan_ports chains for $scan_ports scan ports, $scan_flops flops, longest $longest, one clock each, synchronizers whole"}]

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Each cluster holds the cells of spare_cluster and two ties, away from the
# span of each macro kind grown by the halo, which takes in the channels.
# Spare flops stand in the chains on the core clock with D tied low. Spare
# gates have every input on a tie of their own cluster and drive nothing.
proc spare_family {cell} {
    regsub {x[0-9].*$} $cell "" family
    return $family
}

set expected [list $spare_tie_low $spare_tie_high]
foreach {cell count} $spare_cluster { lappend expected {*}[lrepeat $count $cell] }
set expected [lsort [lmap cell $expected { spare_family $cell }]]

set spans {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [box_of $inst] lx ly ux uy
    set kind [[$inst getMaster] getName]
    if {[dict exists $spans $kind]} {
        lassign [dict get $spans $kind] sx sy sux suy
        set lx [expr {min($lx, $sx)}]
        set ly [expr {min($ly, $sy)}]
        set ux [expr {max($ux, $sux)}]
        set uy [expr {max($uy, $suy)}]
    }
    dict set spans $kind [list $lx $ly $ux $uy]
}

set clusters {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_\d+)_} [$inst getName] -> cluster]} { dict lappend clusters $cluster $inst }
}
set faults {}
set spare_cells 0
set spare_flops 0
set spare_area 0.0
dict for {cluster insts} $clusters {
    set families [lsort [lmap inst $insts { spare_family [[$inst getMaster] getName] }]]
    if {$families ne $expected} { lappend faults "$cluster holds [llength $insts] cells, not those of a cluster" }
    foreach inst $insts {
        incr spare_cells
        set name [$inst getName]
        set cell [[$inst getMaster] getName]
        lassign [box_of $inst] lx ly ux uy
        set spare_area [expr {$spare_area + ($ux - $lx) * ($uy - $ly)}]
        dict for {kind span} $spans {
            lassign $span sx sy sux suy
            if {$lx < $sux + $halo_x - 0.0005 && $sx - $halo_x + 0.0005 < $ux
                && $ly < $suy + $halo_y - 0.0005 && $sy - $halo_y + 0.0005 < $uy} {
                lappend faults "$name lies within the span of the $kind macros"
            }
        }
        if {[string match TIE* $cell]} continue
        if {[is_scan $inst]} {
            incr spare_flops
            if {![dict exists $chained $inst]} { lappend faults "$name is in no chain" }
            set clock [clock_port [[$inst findITerm CLK] getNet]]
            if {$clock ne $spare_clock} { lappend faults "$name is clocked from '$clock'" }
            set net [[$inst findITerm D] getNet]
            set driver [expr {$net in {NULL ""} ? "" : [$net getFirstOutput]}]
            if {$driver in {NULL ""} || [[[$driver getInst] getMaster] getName] ne $spare_tie_low
                || ![string match ${cluster}_* [[$driver getInst] getName]]} {
                lappend faults "$name/D is not tied low in $cluster"
            }
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal]} {
                if {$net ni {NULL ""} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                    lappend faults "$name/$pin drives a load"
                }
                continue
            }
            set driver [expr {$net in {NULL ""} ? "" : [$net getFirstOutput]}]
            if {$driver in {NULL ""} || ![string match TIE* [[[$driver getInst] getMaster] getName]]
                || ![string match ${cluster}_* [[$driver getInst] getName]]} {
                lappend faults "$name/$pin is not on a tie of $cluster"
            }
        }
    }
}
if {![dict size $clusters]} { lappend faults "no spare cells" }
judge spares [expr {![llength $faults]}] \
    [expr {[llength $faults] ? "[llength $faults] faults: [join [lrange $faults 0 4] {; }]" \
        : [format "%d cells in %d clusters, %.1f um2, %d flops chained, gates tied and unloaded" \
            $spare_cells [dict size $clusters] $spare_area $spare_flops]}]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
