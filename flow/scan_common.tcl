# ============================================================================
# scan_common.tcl : scan domains, chain counts and stitching
# ============================================================================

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

proc scan_flops {} {
    global scan_cell_pattern
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $scan_cell_pattern [[$inst getMaster] getName]]} { lappend flops $inst }
    }
    return $flops
}

proc scan_domains {flops} {
    set domains {}
    foreach flop $flops {
        set clock [clock_port [[$flop findITerm CLK] getNet]]
        if {$clock eq ""} { error "scan: [$flop getName] traces to no clock port" }
        dict lappend domains $clock $flop
    }
    return $domains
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

# Returns the first stages' partners and the set of last stages
proc synchronizer_pairs {flops} {
    global sync_first_stage sync_last_stage
    set first_stages {}
    set last_stages  {}
    foreach flop $flops {
        set name [$flop getName]
        if {[set key [stage_key $name $sync_first_stage]] ne ""} { dict set first_stages $key $flop }
        if {[set key [stage_key $name $sync_last_stage]]  ne ""} { dict set last_stages  $key $flop }
    }
    if {[lsort [dict keys $first_stages]] ne [lsort [dict keys $last_stages]]} {
        error "scan: synchronizer stages do not pair up"
    }
    set partner {}
    set followers {}
    dict for {key first} $first_stages {
        set last [dict get $last_stages $key]
        if {[clock_port [[$first findITerm CLK] getNet]] ne [clock_port [[$last findITerm CLK] getNet]]} {
            error "scan: stages of [$first getName] sit on two clocks"
        }
        dict set partner [$first getName] $last
        dict set followers [$last getName] 1
    }
    list $partner $followers
}

# ----------------------------------------------------------------------------
# Chain counts
# ----------------------------------------------------------------------------

proc scan_port_count {} {
    set count 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp {^scan_in\[\d+\]$} [$bterm getName]]} { incr count }
    }
    return $count
}

# The largest domain comes first, so the ring node's chain takes the last
# scan port, as the constraints expect.
proc domain_order {domains} {
    lsort -command [list apply {{domains a b} {
        expr {[llength [dict get $domains $b]] - [llength [dict get $domains $a]]}
    }} $domains] [dict keys $domains]
}

# Chains a domain, with spares going to the domain of the longest chains
proc chain_counts {domains order chain_total} {
    global scan_chain_limit
    set counts {}
    foreach clock $order {
        dict set counts $clock [expr {int(ceil([llength [dict get $domains $clock]] / double($scan_chain_limit)))}]
    }
    set used [tcl::mathop::+ {*}[dict values $counts]]
    if {$used > $chain_total} {
        error "scan: $used chains needed for $scan_chain_limit flops each, the ports give $chain_total"
    }
    for {} {$used < $chain_total} {incr used} {
        set longest ""
        set length 0
        foreach clock $order {
            set each [expr {[llength [dict get $domains $clock]] / double([dict get $counts $clock])}]
            if {$each > $length} { set longest $clock; set length $each }
        }
        dict incr counts $longest
    }
    return $counts
}

proc check_chains {chains chain_total} {
    global scan_chain_limit
    foreach chain $chains {
        if {[llength [lindex $chain 1]] > $scan_chain_limit} {
            error "scan: a chain of [lindex $chain 0] holds [llength [lindex $chain 1]] flops"
        }
    }
    if {[llength $chains] != $chain_total} {
        error "scan: [llength $chains] chains made for $chain_total scan ports"
    }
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

# Takes away whatever drives a scan output without other loads: the tie
# cell of the synthesized netlist and any buffer behind it.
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
        if {[llength $inputs] > 1} { error "scan: $name is driven by [$master getName], not a tie" }
        odb::dbInst_destroy $driver
        set net [lindex $inputs 0]
    }
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
    return $net
}

# Connects each chain from its scan input to its scan output, and writes
# the chain report
proc stitch_chains {chains report_file} {
    global scan_leaf_buffer
    set block [ord::get_db_block]
    set output_master [[ord::get_db] findMaster $scan_leaf_buffer]
    set report [open $report_file w]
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
}
