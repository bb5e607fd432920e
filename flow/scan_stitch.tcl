# ============================================================================
# scan_stitch.tcl : scan chains by location and scan enable tree
# ============================================================================

source [file join [file dirname [info script]] scan_common.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set flops   [scan_flops]
set domains [scan_domains $flops]
lassign [synchronizer_pairs $flops] partner followers
set chain_total [scan_port_count]
set order  [domain_order $domains]
set counts [chain_counts $domains $order $chain_total]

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
check_chains $chains $chain_total
stitch_chains $chains [file join $::env(REPORTS_DIR) scan_chains.txt]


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
set spare_flops [llength [lsearch -all -glob [lmap flop $flops { $flop getName }] spare_*]]
puts "scan_stitch: [llength $chains] chains, [llength $flops] flops ($spare_flops spares),\
    [dict size $partner] synchronizer pairs"
