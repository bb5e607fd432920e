# ============================================================================
# fences.tcl : read capture, response and lane regions
# ============================================================================

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set halo_x [expr {round([lindex $macro_halo 0] * $dbu)}]
set margin [expr {round($region_margin * $dbu)}]

proc is_stop {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [$master isSequential]}
}

# Combinational cells behind the given nets, up to registers, macros and
# ports, less those already in skip
proc cone_behind {nets skip} {
    set cells {}
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lreplace $nets end end]
        if {$net in {NULL ""}} continue
        set driver [$net getFirstOutput]
        if {$driver in {NULL ""}} continue
        set inst [$driver getInst]
        if {[dict exists $skip [$inst getName]] || [dict exists $cells [$inst getName]] || [is_stop $inst]} continue
        dict set cells [$inst getName] $inst
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} { lappend nets [$input getNet] }
        }
    }
    return $cells
}

proc add_region {name lx ly ux uy cells} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$lx < [$box xMax] && $ux > [$box xMin] && $ly < [$box yMax] && $uy > [$box yMin]} {
            error "fences: region $name overlaps [$inst getName]"
        }
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $lx $ly $ux $uy
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells { $group addInst $inst }
    puts [format "fences: %-10s %5d cells  x %7.2f %7.2f  y %7.2f %7.2f" $name [llength $cells] \
        [expr {$lx / double($dbu)}] [expr {$ux / double($dbu)}] [expr {$ly / double($dbu)}] [expr {$uy / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Read capture
# ----------------------------------------------------------------------------

# A stream's capture registers are the first registers behind the read data
# pins of its two SRAMs. They go with their data cone, their clock gate and
# the gate's other registers into the bank channel, from the core edge to
# the top of the read data pins.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_cell} continue
    regexp $bank_pattern [string map {\\ ""} [$inst getName]] -> stream buffer
    dict set banks $stream $buffer $inst
}

set row_lx [$core xMin]
foreach stream [lsort -integer [dict keys $banks]] {
    set boxes   {}
    set pin_top [$core yMin]
    set front   {}
    foreach buffer $bank_buffers {
        set macro [dict get $banks $stream $buffer]
        lappend boxes [$macro getBBox]
        set row_lx [expr {max($row_lx, [[$macro getBBox] xMax] + $halo_x)}]
        foreach iterm [$macro getITerms] {
            if {![string match $read_pin_pattern [[$iterm getMTerm] getName]]} continue
            set pin_top [expr {max($pin_top, [[$iterm getBBox] yMax])}]
            lappend front [$iterm getNet]
        }
    }

    set registers {}
    set seen {}
    while {[llength $front]} {
        set net [lindex $front end]
        set front [lreplace $front end end]
        if {$net in {NULL ""}} continue
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {![$load isInputSignal] || [dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] 1
            if {[is_stop $inst]} {
                if {![[$inst getMaster] isBlock]} { lappend registers $inst }
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { lappend front [$output getNet] }
            }
        }
    }

    set members {}
    set data_nets {}
    foreach register $registers {
        dict set members [$register getName] $register
        lappend data_nets [[$register findITerm D] getNet]
        set clock_net [[$register findITerm CLK] getNet]
        set gate [$clock_net getFirstOutput]
        if {$gate in {NULL ""}} continue
        dict set members [[$gate getInst] getName] [$gate getInst]
        foreach sink [$clock_net getITerms] {
            if {[$sink isInputSignal]} { dict set members [[$sink getInst] getName] [$sink getInst] }
        }
    }
    set members [dict merge $members [cone_behind $data_nets $members]]

    lassign $boxes box_a box_b
    set lx [expr {min([$box_a xMax], [$box_b xMax]) + $halo_x}]
    set ux [expr {max([$box_a xMin], [$box_b xMin]) - $halo_x}]
    add_region capture_$stream $lx [$core yMin] $ux [expr {$pin_top + $margin}] [dict values $members]
}

# ----------------------------------------------------------------------------
# Response registers
# ----------------------------------------------------------------------------

# The registers behind the response ports go to the east strip, up to the
# highest response pin. Left free, some sit beside the capture registers,
# up to 200 um from their port.
set members {}
set port_nets {}
set pin_top [$core yMin]
foreach bterm [$block getBTerms] {
    if {![string match $response_port_pattern [$bterm getName]]} continue
    set pin_top [expr {max($pin_top, [[[lindex [$bterm getBPins] 0] getBBox] yMax])}]
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver in {NULL ""}} continue
    if {[is_stop [$driver getInst]]} {
        dict set members [[$driver getInst] getName] [$driver getInst]
    } else {
        lappend port_nets [$bterm getNet]
    }
}
set cone [cone_behind $port_nets {}]
foreach inst [dict values $cone] {
    foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] in {NULL ""}} continue
        set driver [[$input getNet] getFirstOutput]
        if {$driver ni {NULL ""} && [is_stop [$driver getInst]] && ![[[$driver getInst] getMaster] isBlock]} {
            dict set members [[$driver getInst] getName] [$driver getInst]
        }
    }
}
set members [dict merge $members $cone]
add_region response $row_lx [$core yMin] [$core xMax] [expr {$pin_top + $margin}] [dict values $members]

# ----------------------------------------------------------------------------
# Request registers
# ----------------------------------------------------------------------------

# The registers that the mapper request ports reach go to a strip of
# request_depth along the east edge, level with the request pins.
set members {}
set front {}
set pin_low  [$core yMax]
set pin_high [$core yMin]
foreach bterm [$block getBTerms] {
    if {![string match $request_port_pattern [$bterm getName]] || [$bterm getIoType] ne "INPUT"} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_low  [expr {min($pin_low, [$box yMin])}]
    set pin_high [expr {max($pin_high, [$box yMax])}]
    lappend front [$bterm getNet]
}
set seen {}
while {[llength $front]} {
    set net [lindex $front end]
    set front [lreplace $front end end]
    if {$net in {NULL ""}} continue
    foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal] || [dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        if {[is_stop $inst]} {
            if {![[$inst getMaster] isBlock]} { dict set members [$inst getName] $inst }
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} { lappend front [$output getNet] }
        }
    }
}
set depth [expr {round($request_depth * $dbu)}]
add_region request [expr {[$core xMax] - $depth}] [expr {$pin_low - $margin}] [$core xMax] \
    [expr {$pin_high + $margin}] [dict values $members]

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------

# A lane's registers are known by name. Its logic is the cone behind them
# that no other lane shares.
set owner {}
foreach inst [$block getInsts] {
    if {[regexp $lane_pattern [string map {\\ ""} [$inst getName]] -> lane]} {
        dict set owner [$inst getName] $lane
    }
}
set registers {}
dict for {name lane} $owner { dict lappend registers $lane [$block findInst $name] }

dict for {lane cells} $registers {
    set nets {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} { lappend nets [$iterm getNet] }
        }
    }
    dict for {name inst} [cone_behind $nets {}] {
        if {![dict exists $owner $name]} {
            dict set owner $name $lane
        } elseif {[dict get $owner $name] ne $lane} {
            dict set owner $name shared
        }
    }
}
set lane_cells {}
dict for {name lane} $owner {
    if {$lane ne "shared"} { dict lappend lane_cells $lane [$block findInst $name] }
}

# A port belongs to the lane whose cells it meets. Lanes are stacked by the
# height of their ports, each taking its ports' span and half the gap to
# its neighbours, in whole rows, and as wide as its cells need at
# lane_utilization.
set spans {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net in {NULL ""}} continue
    set lanes {}
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {[dict exists $owner $name] && [dict get $owner $name] ne "shared"} { dict set lanes [dict get $owner $name] 1 }
    }
    if {[dict size $lanes] != 1} continue
    set lane [dict keys $lanes]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[dict exists $spans $lane]} {
        lassign [dict get $spans $lane] low high
        dict set spans $lane [list [expr {min($low, $y)}] [expr {max($high, $y)}]]
    } else {
        dict set spans $lane [list $y $y]
    }
}

set stack [lsort -integer -decreasing -index 1 [lmap lane [dict keys $spans] { list $lane {*}[dict get $spans $lane] }]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set top [$core yMax]
foreach entry $stack next [lrange $stack 1 end] {
    lassign $entry lane low high
    if {$next ne "" && [lindex $next 2] >= $low} {
        error "fences: ports of lanes $lane and [lindex $next 0] interleave"
    }
    if {$next ne ""} {
        set bottom [expr {($low + [lindex $next 2]) / 2}]
    } else {
        set bottom [expr {$low - ($top - $high)}]
    }
    set bottom [expr {[$core yMin] + round(($bottom - [$core yMin]) / double($row_height)) * $row_height}]

    set area 0.0
    foreach inst [dict get $lane_cells $lane] {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set width [expr {round($area / ($top - $bottom) / $lane_utilization)}]
    add_region lane_$lane [$core xMin] $bottom [expr {[$core xMin] + $width}] $top [dict get $lane_cells $lane]
    set top $bottom
}
