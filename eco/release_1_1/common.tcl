# ============================================================================
# common.tcl : queries and free-site placement for the ECO stages
# ============================================================================

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

# Instance names in the database keep the netlist's escaped brackets
proc plain {name} { string map {\\ ""} $name }

proc find_register {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^(?:${pattern})\$" [plain [$inst getName]]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] registers match $pattern"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net in {NULL ""}} { error "eco: [plain [$inst getName]]/$pin is not connected" }
    return $net
}

proc driver_inst {net} {
    set driver [$net getFirstOutput]
    if {$driver in {NULL ""}} { return "" }
    return [$driver getInst]
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ni {NULL ""}} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    return $nets
}

# True when a register whose name matches the pattern lies in the fan-in of
# the net, through at most depth gates
proc reaches {net pattern depth} {
    set inst [driver_inst $net]
    if {$inst eq ""} { return 0 }
    if {[regexp $pattern [plain [$inst getName]]]} { return 1 }
    if {$depth == 0 || [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} { return 0 }
    foreach {pin input} [input_nets $inst] {
        if {[reaches $input $pattern [expr {$depth - 1}]]} { return 1 }
    }
    return 0
}

# A register's value in true polarity: the inverter on its QN net
proc true_value {flop} {
    set qn [pin_net $flop QN]
    foreach iterm [$qn getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^INVx} [[$inst getMaster] getName]]} {
            return [pin_net $inst Y]
        }
    }
    error "eco: no inverter on the QN net of [plain [$flop getName]]"
}

# ----------------------------------------------------------------------------
# Placement into free sites
# ----------------------------------------------------------------------------

# A new cell takes the filler cells of one row next to the centre of the
# pins that it connects to. Only fillers are removed, and no other cell
# moves. The fillers taken out are listed for the sign-off's frozen table.
proc fillers_by_row {} {
    global fill_cells
    set rows {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        foreach pattern $fill_cells {
            if {[string match $pattern $master]} {
                lassign [$inst getLocation] x y
                dict lappend rows $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
                break
            }
        }
    }
    dict for {y fillers} $rows { dict set rows $y [lsort -integer -index 0 $fillers] }
    return $rows
}

# Centre of the cells on the new cell's nets, large nets (clock, scan
# enable, reset) left out
proc pin_centre {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net in {NULL ""} || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[llength [$net getITerms]] > 8} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst || ![$peer isPlaced]} continue
            lassign [$peer getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} { return {} }
    list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
         [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

# Nearest run of abutting fillers in a row that covers the width, searched
# within reach of the centre
proc nearest_run {rows cx cy width reach} {
    set best {}
    dict for {y fillers} $rows {
        if {abs($y - $cy) > $reach} continue
        set count [llength $fillers]
        for {set first 0} {$first < $count} {incr first} {
            set left [lindex $fillers $first 0]
            if {abs($left - $cx) > $reach} continue
            set run [list [lindex $fillers $first]]
            set right [lindex $fillers $first 1]
            for {set next [expr {$first + 1}]} {$right - $left < $width && $next < $count} {incr next} {
                if {[lindex $fillers $next 0] != $right} break
                lappend run [lindex $fillers $next]
                set right [lindex $fillers $next 1]
            }
            if {$right - $left < $width} continue
            set distance [expr {abs($left + $width / 2 - $cx) + abs($y - $cy)}]
            if {![llength $best] || $distance < [lindex $best 0]} {
                set best [list $distance $left $y $run]
            }
        }
    }
    return $best
}

# Places each cell into the nearest free sites, and returns one line for
# each cell and the names of the fillers that it took out
proc place_in_fillers {insts} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set rows [fillers_by_row]
    set removed_fillers {}
    set placements {}
    foreach inst $insts {
        set centre [pin_centre $inst]
        if {$centre eq ""} { error "eco: [plain [$inst getName]] has no placed neighbour" }
        lassign $centre cx cy
        set width [[$inst getMaster] getWidth]

        set best [nearest_run $rows $cx $cy $width [expr {20 * $dbu}]]
        if {![llength $best]} { error "eco: no free sites within 20 um of [plain [$inst getName]]" }
        lassign $best distance x y run

        set orient [[lindex $run 0 2] getOrient]
        set kept {}
        foreach filler [dict get $rows $y] {
            if {[lsearch -exact -index 2 $run [lindex $filler 2]] < 0} { lappend kept $filler }
        }
        dict set rows $y $kept
        foreach filler $run {
            lappend removed_fillers [[lindex $filler 2] getName]
            odb::dbInst_destroy [lindex $filler 2]
        }

        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend placements [format "%-32s %-22s %9.3f %9.3f  %5.2f um from its nets' centre" \
            [plain [$inst getName]] [[$inst getMaster] getName] [expr {$x / double($dbu)}] \
            [expr {$y / double($dbu)}] [expr {$distance / double($dbu)}]]
    }
    list $placements $removed_fillers
}
