# ============================================================================
# scan_stitch.tcl : scan chains by location and scan enable tree
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

# A flop belongs to the clock port that its clock pin traces back to,
# through buffers, inverters and the clock input of clock gates.
proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inputs {}
            foreach input [[$iterm getInst] getITerms] {
                if {[$input isInputSignal] && [$input getNet] ni {NULL ""}} { lappend inputs $input }
            }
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

set flops {}
foreach inst [$block getInsts] {
    if {[regexp $scan_cell_pattern [[$inst getMaster] getName]]} { lappend flops $inst }
}
set domains {}
foreach flop $flops {
    set clock [clock_port [[$flop findITerm CLK] getNet]]
    if {$clock eq ""} { error "scan_stitch: [$flop getName] traces to no clock port" }
    dict lappend domains $clock $flop
}

# ----------------------------------------------------------------------------
# Synchronizers
# ----------------------------------------------------------------------------

# The two stages of a synchronizer bit travel as one unit, first stage
# first, so that they stay consecutive and no chain ends between them.
proc stage_key {name stage} {
    set plain [string map {\\ ""} $name]
    if {[regexp "^(.*)${stage}(\\\[\\d+\\\])?" $plain -> prefix bit]} { return "$prefix|$bit" }
    return ""
}

set first_stages {}
set last_stages  {}
foreach flop $flops {
    set name [$flop getName]
    if {[set key [stage_key $name $sync_first_stage]] ne ""} { dict set first_stages $key $flop }
    if {[set key [stage_key $name $sync_last_stage]]  ne ""} { dict set last_stages  $key $flop }
}
if {[lsort [dict keys $first_stages]] ne [lsort [dict keys $last_stages]]} {
    error "scan_stitch: synchronizer stages do not pair up"
}
set partner {}
set followers {}
dict for {key first} $first_stages {
    set last [dict get $last_stages $key]
    if {[clock_port [[$first findITerm CLK] getNet]] ne [clock_port [[$last findITerm CLK] getNet]]} {
        error "scan_stitch: stages of [$first getName] sit on two clocks"
    }
    dict set partner [$first getName] $last
    dict set followers [$last getName] 1
}

# ----------------------------------------------------------------------------
# Chain counts
# ----------------------------------------------------------------------------

set scan_inputs {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} { lappend scan_inputs $bit }
}
set chain_total [llength $scan_inputs]

# The largest domain comes first, so the ring node's chain takes the last
# scan port, as the constraints expect.
set order [lsort -command {apply {{a b} {
    upvar 1 domains domains
    expr {[llength [dict get $domains $b]] - [llength [dict get $domains $a]]}
}}} [dict keys $domains]]
set counts {}
foreach clock $order {
    dict set counts $clock [expr {int(ceil([llength [dict get $domains $clock]] / double($scan_chain_limit)))}]
}
set used [tcl::mathop::+ {*}[dict values $counts]]
if {$used > $chain_total} {
    error "scan_stitch: $used chains needed for $scan_chain_limit flops each, the ports give $chain_total"
}

# Spare chains go to the domain with the longest chains
for {} {$used < $chain_total} {incr used} {
    set longest ""
    set length 0
    foreach clock $order {
        set each [expr {[llength [dict get $domains $clock]] / double([dict get $counts $clock])}]
        if {$each > $length} { set longest $clock; set length $each }
    }
    dict incr counts $longest
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# Units are walked in bands of 10 um, west to east and back, and each
# domain's walk is cut into chains of equal length.
set band [expr {10.0 * $dbu}]
set chains {}
foreach clock $order {
    set units {}
    foreach flop [dict get $domains $clock] {
        set name [$flop getName]
        if {[dict exists $followers $name]} continue
        lassign [$flop getLocation] x y
        set row [expr {int($y / $band)}]
        set key [expr {$row % 2 ? -$x : $x}]
        set members [list $flop]
        if {[dict exists $partner $name]} { lappend members [dict get $partner $name] }
        lappend units [list $row $key $members]
    }
    set units [lsort -integer -index 1 $units]
    set units [lsort -integer -index 0 $units]

    set total [llength [dict get $domains $clock]]
    set pieces [dict get $counts $clock]
    set done 0
    set current {}
    set index 0
    foreach unit $units {
        set members [lindex $unit 2]
        if {[llength $current] && $done >= ($index + 1) * $total / double($pieces)} {
            lappend chains [list $clock $current]
            set current {}
            incr index
        }
        lappend current {*}$members
        incr done [llength $members]
    }
    lappend chains [list $clock $current]
}
foreach chain $chains {
    if {[llength [lindex $chain 1]] > $scan_chain_limit} {
        error "scan_stitch: a chain of [lindex $chain 0] holds [llength [lindex $chain 1]] flops"
    }
}
if {[llength $chains] != $chain_total} {
    error "scan_stitch: [llength $chains] chains made for $chain_total scan ports"
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net in {NULL ""}} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {flop} {
    set iterm [$flop findITerm QN]
    set net [$iterm getNet]
    if {$net in {NULL ""}} {
        set block [ord::get_db_block]
        set net [odb::dbNet_create $block [$block makeNewNetName]]
        $iterm connect $net
    }
    return $net
}

# Takes away the tie cell, and any buffer behind it, that drives a scan
# output in the synthesized netlist.
proc free_scan_output {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    $bterm disconnect
    while {$net ni {NULL ""} && ![llength [$net getBTerms]]} {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$loads} break
        odb::dbNet_destroy $net
        if {$driver eq ""} break
        set master [$driver getMaster]
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ni {NULL ""}} { lappend inputs [$iterm getNet] }
        }
        if {[llength $inputs] > 1} { error "scan_stitch: $name is driven by [$master getName], not a tie" }
        odb::dbInst_destroy $driver
        set net [lindex $inputs 0]
    }
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
    return $net
}

set output_master [[ord::get_db] findMaster $scan_leaf_buffer]
set report [open [file join $::env(REPORTS_DIR) scan_chains.txt] w]
puts $report [format "%-6s %-10s %6s  %-40s %s" chain clock flops first last]
set scan_index 0
foreach chain $chains {
    lassign $chain clock members
    [[lindex $members 0] findITerm SI] connect [port_net "scan_in\[$scan_index\]"]
    for {set i 1} {$i < [llength $members]} {incr i} {
        [[lindex $members $i] findITerm SI] connect [output_net [lindex $members $i-1]]
    }

    # The chain's last flop drives the scan output through a buffer of its own
    set last [lindex $members end]
    set buffer [odb::dbInst_create $block $output_master "scan_out_buffer_$scan_index"]
    [$buffer findITerm A] connect [output_net $last]
    [$buffer findITerm Y] connect [free_scan_output "scan_out\[$scan_index\]"]
    lassign [$last getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    puts $report [format "%-6d %-10s %6d  %-40s %s" $scan_index $clock [llength $members] \
        [[lindex $members 0] getName] [$last getName]]
    incr scan_index
}
close $report

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# Sinks are split by location into groups of at most scan_fanout, each
# behind a buffer at its centre, level by level up to the port.
proc split_groups {sinks groups} {
    if {$groups <= 1} { return [list $sinks] }
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
                    >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set sinks [lsort -integer -index $axis $sinks]
    set left  [expr {$groups / 2}]
    set cut   [expr {int(round([llength $sinks] * $left / double($groups)))}]
    concat [split_groups [lrange $sinks 0 $cut-1] $left] \
           [split_groups [lrange $sinks $cut end] [expr {$groups - $left}]]
}

set enable_net [[$block findBTerm scan_en] getNet]
set sinks {}
foreach iterm [$enable_net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
}
set level 0
while {[llength $sinks] > $scan_fanout} {
    set master [[ord::get_db] findMaster [expr {$level ? $scan_trunk_buffer : $scan_leaf_buffer}]]
    set groups [expr {int(ceil([llength $sinks] / double($scan_fanout)))}]
    set parents {}
    set index 0
    foreach group [split_groups $sinks $groups] {
        set buffer [odb::dbInst_create $block $master "scan_en_buffer_${level}_$index"]
        set net [odb::dbNet_create $block "scan_en_${level}_$index"]
        foreach sink $group { [lindex $sink 0] connect $net }
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $enable_net
        set x [expr {int([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / [llength $group])}]
        set y [expr {int([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / [llength $group])}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend parents [list [$buffer findITerm A] $x $y]
        incr index
    }
    puts "scan_stitch: scan_en level $level, $index buffers"
    set sinks $parents
    incr level
}
global_connect
puts "scan_stitch: [llength $chains] chains, [llength $flops] flops, [dict size $partner] synchronizer pairs"
