# ============================================================================
# check_bench_figures.tcl : read latency and fill time of the workload run
# ============================================================================
#
# Usage: tclsh check_bench_figures.tcl RUN.log

set limits {
    read_latency 5
    fill_cycles  2600
}

proc fail {message} {
    puts "FAIL  bench_figures: $message"
    exit 1
}

if {$argc != 1} { fail "usage: check_bench_figures.tcl RUN.log" }
set log [lindex $argv 0]
if {![file isfile $log]} { fail "no bench log $log" }

set handle [open $log r]
set lines [split [read $handle] "\n"]
close $handle

# Every value printed for a figure counts, not only the last
set values {}
set number {[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?}
foreach line $lines {
    if {![string match "FIGURE*" $line]} continue
    if {![regexp "^FIGURE +(\\w+) +($number)\\s*\$" $line -> name value]} {
        fail "cannot read the line '[string range $line 0 79]' of [file tail $log]"
    }
    dict lappend values $name $value
}

set failed 0
foreach {name limit} $limits {
    if {![dict exists $values $name]} {
        puts "FAIL  $name: no FIGURE $name line in [file tail $log]"
        incr failed
        continue
    }
    set worst [tcl::mathfunc::max {*}[dict get $values $name]]
    if {$worst <= $limit} {
        puts "PASS  $name: $worst cycles, limit $limit, from [file tail $log]"
    } else {
        puts "FAIL  $name: $worst cycles, limit $limit, from [file tail $log]"
        incr failed
    }
}
exit [expr {$failed ? 1 : 0}]
