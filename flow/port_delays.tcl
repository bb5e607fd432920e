# ============================================================================
# port_delays.tcl : one delay cell behind each input port that misses hold
# ============================================================================

# Procedures only. The clock stage puts the cells in, and global routing
# sizes them again on its own estimates. Both set port_delay_parasitics to
# the estimate_parasitics option of their stage first.

set port_delay_prefix port_delay_

proc port_slack {port kind corner} {
    set paths [find_timing_paths -from [get_ports $port] -path_delay $kind -corner $corner]
    if {![llength $paths]} { return INF }
    get_property [lindex $paths 0] slack
}

proc estimate_port_delays {} {
    estimate_parasitics $::port_delay_parasitics
}

# Output net of the port's own buffer, or empty where the port has none
# (clocks, ports under case analysis, scan inputs)
proc port_buffer_net {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    if {$net in {NULL ""}} { return "" }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} { return "" }
    set buffer [[lindex $loads 0] getInst]
    if {![regexp {^input\d+$} [$buffer getName]]} { return "" }
    [$buffer findITerm Y] getNet
}

# Input port ahead of a net, through the port's buffer and any buffer that
# hold repair put in after the delay cell went in, or empty
proc net_port {net} {
    for {set level 0} {$level < 8} {incr level} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
        set driver [$net getFirstOutput]
        if {$driver in {NULL ""}} { return "" }
        set input [[$driver getInst] findITerm A]
        if {$input in {NULL ""}} { return "" }
        set net [$input getNet]
        if {$net in {NULL ""}} { return "" }
    }
    return ""
}

# Port, cell and size index of every delay cell in the block. A cell whose
# port cannot be traced stops the stage.
proc port_delay_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $::port_delay_prefix* [$inst getName]]} continue
        set size [lsearch -exact $::hold_delay_cells [[$inst getMaster] getName]]
        set port [net_port [[$inst findITerm A] getNet]]
        if {$port eq ""} { error "port_delays: no input port ahead of [$inst getName]" }
        lappend cells [list $port [$inst getName] $size]
    }
    return $cells
}

# Loads go back on the port buffer
proc remove_port_delay {name} {
    set inst [[ord::get_db_block] findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    foreach iterm [$output getITerms] {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbNet_destroy $output
}

# Takes the next size where hold at FF is short of the target and setup at
# SS has room, then steps back, or takes the cell out, where setup fell
# under its margin. Returns the cells that stay.
proc size_port_delays {cells hold_target setup_margin} {
    set largest [expr {[llength $::hold_delay_cells] - 1}]
    foreach entry $cells { unset_dont_touch [get_cells [lindex $entry 1]] }

    for {set round 0} {$round < $largest} {incr round} {
        estimate_port_delays
        set changed 0
        set next {}
        foreach entry $cells {
            lassign $entry port cell size
            if {$size < $largest && [port_slack $port min fast] < $hold_target
                && [port_slack $port max slow] > $setup_margin} {
                incr size
                replace_cell [get_cells $cell] [lindex $::hold_delay_cells $size]
                incr changed
            }
            lappend next [list $port $cell $size]
        }
        set cells $next
        if {!$changed} break
    }

    estimate_port_delays
    set kept {}
    set ::port_delay_steps 0
    set ::port_delay_removed 0
    foreach entry $cells {
        lassign $entry port cell size
        while {$size >= 0 && [port_slack $port max slow] < $setup_margin} {
            incr size -1
            if {$size < 0} {
                remove_port_delay $cell
                estimate_port_delays
                incr ::port_delay_removed
            } else {
                replace_cell [get_cells $cell] [lindex $::hold_delay_cells $size]
                incr ::port_delay_steps
            }
        }
        if {$size >= 0} { lappend kept [list $port $cell $size] }
    }

    # Later repairs would resize or remove cells put in by a script
    set sizes {}
    foreach entry $kept {
        set_dont_touch [get_cells [lindex $entry 1]]
        dict incr sizes [lindex $::hold_delay_cells [lindex $entry 2]]
    }
    foreach master [lsort [dict keys $sizes]] {
        puts [format "port_delays: %-22s %4d" $master [dict get $sizes $master]]
    }
    return $kept
}

# Each port that misses hold gets a cell on its buffer's output, ahead of
# the fanout, so that one cell covers every register that the port reaches.
# Ports within the margin are left to hold repair at global routing.
proc insert_port_delays {hold_target setup_margin} {
    estimate_port_delays
    set index 0
    foreach port [lmap object [all_inputs] { get_full_name $object }] {
        set slack [port_slack $port min fast]
        if {$slack eq "INF" || $slack >= 0} continue
        set net [port_buffer_net $port]
        if {$net eq ""} continue
        set name $::port_delay_prefix$index
        insert_buffer -net [get_nets [$net getName]] -buffer_cell [lindex $::hold_delay_cells 0] \
            -buffer_name $name -net_name $name
        incr index
    }
    set cells [size_port_delays [port_delay_cells] $hold_target $setup_margin]
    puts "port_delays: $index input ports missed hold, [llength $cells] keep a delay cell,\
        $::port_delay_steps steps down and $::port_delay_removed taken out for setup"
}
