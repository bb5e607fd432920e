# ============================================================================
# check_bench_figures.tcl : read latency and fill time over every bench run
# ============================================================================
#
# Usage: tclsh check_bench_figures.tcl BENCH_DIR RUN...
#
# RUN names a run as its log does (run.RUN.log), for example test=workload.

set limits {
    read_latency 5
    fill_cycles  2600
}

# Runs that must print both figures
set figure_runs {test=workload test=ppdu}

proc fail {message} {
    puts "FAIL  bench_figures: $message"
    exit 1
}

if {$argc < 2} { fail "usage: check_bench_figures.tcl BENCH_DIR RUN..." }
set folder [lindex $argv 0]
set runs [lrange $argv 1 end]
if {![file isdirectory $folder]} { fail "no bench folder $folder" }

# Logs of the named runs, and any other run log in the folder
set logs {}
foreach run $runs {
    set log [file join $folder "run.$run.log"]
    if {![file isfile $log]} { fail "no log of run $run in $folder" }
    dict set logs $run $log
}
foreach log [lsort [glob -nocomplain -directory $folder -types f {run.*.log}]] {
    regexp {^run\.(.*)\.log$} [file tail $log] -> run
    dict set logs $run $log
}
foreach run $figure_runs {
    if {![dict exists $logs $run]} { fail "no log of run $run, which must print the figures" }
}

# Every value printed for a figure counts, not only the last
set values {}
set number {[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?}
set missing 0
dict for {run log} $logs {
    set handle [open $log r]
    set lines [split [read $handle] "\n"]
    close $handle
    set printed {}
    set passed 0
    foreach line $lines {
        if {$line eq "BENCH PASS"} { set passed 1 }
        if {![string match "FIGURE*" $line]} continue
        if {![regexp "^FIGURE +(\\w+) +($number)\\s*\$" $line -> name value]} {
            fail "cannot read the line '[string range $line 0 79]' of [file tail $log]"
        }
        dict lappend values $name [list $value $run]
        lappend printed $name
    }

    # Figures of a run that did not pass are no measurement
    if {!$passed} { fail "no BENCH PASS line in [file tail $log]" }
    if {$run ni $figure_runs} continue
    foreach name [dict keys $limits] {
        if {$name ni $printed} {
            puts "FAIL  $name: no FIGURE $name line in [file tail $log]"
            incr missing
        }
    }
}

set failed $missing
foreach {name limit} $limits {
    if {![dict exists $values $name]} {
        if {!$missing} { puts "FAIL  $name: no FIGURE $name line in any run" }
        incr failed
        continue
    }
    set worst [lindex [lsort -real -decreasing -index 0 [dict get $values $name]] 0]
    lassign $worst value run
    set text "$value cycles, limit $limit, largest over [dict size $logs] runs, in run $run"
    if {$value <= $limit} {
        puts "PASS  $name: $text"
    } else {
        puts "FAIL  $name: $text"
        incr failed
    }
}
exit [expr {$failed ? 1 : 0}]
