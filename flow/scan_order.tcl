# ============================================================================
# scan_order.tcl : scan chains stitched again in clock tree order
# ============================================================================

source [file join [file dirname [info script]] scan_common.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Chains by location taken apart
# ----------------------------------------------------------------------------

# The chains stitched after global placement served the placement only.
# Buffers that repair put on their nets go with them.
proc is_plain_buffer {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc load_count {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { incr loads } }
    return $loads
}

set flops [scan_flops]
set loose {}
foreach flop $flops {
    set iterm [$flop findITerm SI]
    set net [$iterm getNet]
    if {$net in {NULL ""}} continue
    $iterm disconnect
    lappend loose $net
}
foreach inst [$block getInsts] {
    if {[string match scan_out_buffer_* [$inst getName]]} {
        lappend loose [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
    }
}
set removed 0
while {[llength $loose]} {
    set net [lindex $loose 0]
    set loose [lrange $loose 1 end]
    if {[catch {$net getName}] || [load_count $net]} continue
    set driver [$net getFirstOutput]
    odb::dbNet_destroy $net
    if {$driver in {NULL ""}} continue
    set inst [$driver getInst]
    if {![is_plain_buffer $inst]} continue
    foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ni {NULL ""}} { lappend loose [$input getNet] }
    }
    odb::dbInst_destroy $inst
    incr removed
}
puts "scan_order: chains taken apart, $removed buffers on them removed"

# ----------------------------------------------------------------------------
# Leaves of the tree
# ----------------------------------------------------------------------------

# A leaf is the net at a flop's clock pin, and its arrival the mean early
# arrival of its flops at the fast corner, where hold is judged.
set domains [scan_domains $flops]
lassign [synchronizer_pairs $flops] partner followers
set chain_total [scan_port_count]
set order  [domain_order $domains]
set counts [chain_counts $domains $order $chain_total]

proc clock_arrival {flop} {
    get_property [get_pins "[get_full_name [get_cells [$flop getName]]]/CLK"] arrival_min_rise
}

# A synchronizer pair joins the leaf of its first stage
set leaves {}
foreach flop $flops {
    set name [$flop getName]
    if {[dict exists $followers $name]} continue
    set members [list $flop]
    if {[dict exists $partner $name]} { lappend members [dict get $partner $name] }
    set leaf [[[$flop findITerm CLK] getNet] getName]
    lassign [$flop getLocation] x y
    dict lappend leaves $leaf [list $x $y $members]
}

set leaf_info {}
dict for {leaf units} $leaves {
    set arrivals {}
    set xs {}
    set ys {}
    foreach unit $units {
        lassign $unit x y members
        lappend xs $x
        lappend ys $y
        lappend arrivals [clock_arrival [lindex $members 0]]
    }
    set count [llength $units]
    dict set leaf_info $leaf [list [expr {[tcl::mathop::+ {*}$arrivals] / $count}] \
        [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}]]
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# Leaves are walked by their centres in bands of 20 um, west to east and
# back, and each domain's walk is cut at leaf edges into chains of about
# equal length, and within the chain limit. Within a chain the leaves go from the latest to the
# earliest, so no step between leaves captures later than it launches,
# and within a leaf the flops follow the nearest neighbour.
proc nearest_walk {units x y} {
    set walk {}
    while {[llength $units]} {
        set best 0
        set distance ""
        for {set i 0} {$i < [llength $units]} {incr i} {
            lassign [lindex $units $i] ux uy
            set d [expr {abs($ux - $x) + abs($uy - $y)}]
            if {$distance eq "" || $d < $distance} { set best $i; set distance $d }
        }
        lassign [lindex $units $best] x y members
        lappend walk {*}$members
        set units [lreplace $units $best $best]
    }
    list $walk $x $y
}

set band [expr {20.0 * $dbu}]
set chains {}
set steps 0
set steps_later 0
foreach clock $order {
    set domain_leaves {}
    dict for {leaf units} $leaves {
        set flop [lindex $units 0 2 0]
        if {[clock_port [[$flop findITerm CLK] getNet]] ne $clock} continue
        lassign [dict get $leaf_info $leaf] arrival x y
        set row [expr {int($y / $band)}]
        lappend domain_leaves [list $row [expr {$row % 2 ? -$x : $x}] $leaf]
    }
    set domain_leaves [lsort -real -index 1 $domain_leaves]
    set domain_leaves [lsort -integer -index 0 $domain_leaves]

    set total [llength [dict get $domains $clock]]
    set pieces [dict get $counts $clock]
    set groups {}
    set current {}
    set current_size 0
    set done 0
    set index 0
    foreach entry $domain_leaves {
        set leaf [lindex $entry 2]
        set size 0
        foreach unit [dict get $leaves $leaf] { incr size [llength [lindex $unit 2]] }
        set target [expr {($index + 1) * $total / double($pieces)}]
        # A chain is also cut before a leaf that would take it over the
        # limit, since leaves behind the gates of large groups are long
        if {[llength $current] && $index < $pieces - 1
            && ($done + $size / 2.0 > $target || $current_size + $size > $scan_chain_limit)} {
            lappend groups $current
            set current {}
            set current_size 0
            incr index
        }
        lappend current $leaf
        incr current_size $size
        incr done $size
    }
    lappend groups $current

    foreach group $groups {
        set ranked [lmap leaf $group { list [lindex [dict get $leaf_info $leaf] 0] $leaf }]
        set ranked [lsort -real -decreasing -index 0 $ranked]
        set members {}
        lassign [dict get $leaf_info [lindex $ranked 0 1]] - x y
        set previous ""
        foreach entry $ranked {
            lassign $entry arrival leaf
            lassign [nearest_walk [dict get $leaves $leaf] $x $y] walk x y
            if {$previous ne ""} {
                incr steps
                if {$arrival <= $previous} { incr steps_later }
            }
            set previous $arrival
            lappend members {*}$walk
        }
        lappend chains [list $clock $members]
    }
}
check_chains $chains $chain_total

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

stitch_chains $chains [file join $::env(REPORTS_DIR) scan_chains.txt]
set lengths [lmap chain $chains { llength [lindex $chain 1] }]
puts "scan_order: [llength $chains] chains of [tcl::mathfunc::min {*}$lengths] to\
    [tcl::mathfunc::max {*}$lengths] flops over [dict size $leaves] leaves,\
    $steps_later of $steps steps between leaves from a later or equal arrival to an earlier one"
