# ============================================================================
# common.tcl : netlist queries for the metal-only ECO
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
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc master_name {inst} { [$inst getMaster] getName }

proc is_register {inst} { regexp {^(SDF|DFF|ASYNC)} [master_name $inst] }

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ni {NULL ""}} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    return $nets
}

proc load_pins {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

# True when a register whose name matches the pattern lies in the fan-in of
# the net, through at most depth gates
proc reaches {net pattern depth} {
    set inst [driver_inst $net]
    if {$inst eq ""} { return 0 }
    if {[regexp $pattern [plain [$inst getName]]]} { return 1 }
    if {$depth == 0 || [is_register $inst]} { return 0 }
    foreach {pin input} [input_nets $inst] {
        if {[reaches $input $pattern [expr {$depth - 1}]]} { return 1 }
    }
    return 0
}

# True when a register whose name matches the pattern lies in the fan-out
# of the net, through at most depth gates
proc feeds {net pattern depth} {
    foreach iterm [load_pins $net] {
        set inst [$iterm getInst]
        if {[regexp $pattern [plain [$inst getName]]]} { return 1 }
        if {$depth == 0 || [is_register $inst]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ni {NULL ""}} {
                if {[feeds [$output getNet] $pattern [expr {$depth - 1}]]} { return 1 }
            }
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Wiring
# ----------------------------------------------------------------------------

# Routing and cut layers that a net's wiring uses
proc wire_layers {net} {
    set layers {}
    set wire [$net getWire]
    if {$wire in {NULL ""}} { return $layers }
    set shapes [odb::dbWireShapeItr]
    set shape  [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via in {NULL ""}} { set via [$shape getVia] }
            foreach box [$via getBoxes] { dict set layers [[$box getTechLayer] getName] 1 }
        } else {
            dict set layers [[$shape getTechLayer] getName] 1
        }
    }
    lsort [dict keys $layers]
}

proc wire_length {net} {
    set wire [$net getWire]
    if {$wire in {NULL ""}} { return 0 }
    $wire getLength
}

# Smallest distance from a point to the cells on a net, in database units
proc net_distance {net x y} {
    set best ""
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < $best} { set best $distance }
    }
    return $best
}
