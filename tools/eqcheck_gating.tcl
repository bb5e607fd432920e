#!/usr/bin/env tclsh
# ============================================================================
# eqcheck_gating.tcl : eqcheck proof of the clock gates against the base
# ============================================================================
#
# Usage: tclsh tools/eqcheck_gating.tcl base=REVISION [patches=FILES] [rtl=DIR] [work=DIR] [stack=LEF] [threads=N]
#
# patches= names patches, space-separated, that carry later function into
# the base RTL, so that both sides differ only by their clock gates.

set tools_dir [file dirname [file normalize [info script]]]
set root      [file dirname $tools_dir]

set option(base)    ""
set option(patches) ""
set option(rtl)     [file join $root rtl]
set option(work)    [file join $root build gating]
set option(stack)   [file join $root build stack asap7_tech_7m.lef]
set option(threads) 4
foreach word $argv {
    if {![regexp {^(\w+)=(.*)$} $word -> name value] || ![info exists option($name)]} {
        puts stderr "eqcheck_gating.tcl: unknown word '$word'"
        exit 4
    }
    set option($name) $value
}
if {$option(base) eq ""} {
    puts stderr "eqcheck_gating.tcl: no base revision given"
    exit 4
}
set rtl   [file normalize $option(rtl)]
set stack [file normalize $option(stack)]

# eqcheck refuses paths through links and inputs in its working folder, so
# every job runs in the real folder with its inputs one level below.
file mkdir $option(work)
set work [exec readlink -f $option(work)]
set env(TMPDIR) /tmp

source [file join $tools_dir asap7_libraries.tcl]

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

proc read_file {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

# Packages first, txfa_pkg ahead of the others
proc write_source_list {folder list} {
    set package [file join $folder txfa_pkg.sv]
    if {![file exists $package]} {
        puts stderr "eqcheck_gating.tcl: no txfa_pkg.sv in $folder"
        exit 4
    }
    set packages [lsort [glob -nocomplain -directory $folder *_pkg.sv]]
    set modules  [lsort [glob -nocomplain -directory $folder *.sv]]
    set sources  [list $package {*}[lsearch -all -inline -not -exact $packages $package]]
    foreach file $modules {
        if {![string match *_pkg.sv $file]} { lappend sources $file }
    }
    set handle [open $list w]
    puts $handle [join $sources \n]
    close $handle
}

set base_rtl [file join $work base_rtl]
file delete -force $base_rtl
file mkdir $base_rtl
if {[catch {exec git -C $root archive $option(base) rtl | tar -x -C $base_rtl} message]} {
    puts stderr "eqcheck_gating.tcl: no RTL of $option(base) from git: $message"
    exit 4
}
foreach patch $option(patches) {
    if {[catch {exec patch -d $base_rtl -p1 -s --no-backup-if-mismatch -i [file normalize $patch]} message]} {
        puts stderr "eqcheck_gating.tcl: $patch does not apply to the base: $message"
        exit 4
    }
    puts "eqcheck_gating.tcl: base patched with [file tail $patch]"
}
write_source_list [file join $base_rtl rtl] [file join $work base.f]
write_source_list $rtl [file join $work gated.f]

# ----------------------------------------------------------------------------
# Synthesis of both sides
# ----------------------------------------------------------------------------

# The self-check of synthesis is part of the claim, so a run without it fails
proc synthesize {name args} {
    global work stack option tools_dir
    set out [file join $work $name]
    file delete -force $out
    file mkdir $out
    set log [file join $out synth.log]
    set command [list gatesyn [file join $tools_dir synth.tcl] out=$out \
        files=[file join $work $name.f] stack=$stack threads=$option(threads) {*}$args]
    if {[catch {exec {*}$command > [file join $out synth.out] 2> $log}]} {
        puts stderr [exec tail -20 $log]
        puts stderr "eqcheck_gating.tcl: synthesis of the $name side failed"
        exit 5
    }
    if {![regexp -line {^Note: \[PROOF-001\] self-check: proved} [read_file $log]]} {
        puts stderr "eqcheck_gating.tcl: no proved self-check in the $name synthesis"
        exit 5
    }
    set gates [regexp -all -line {^\s*ICG\w+\s} [read_file [file join $out txfa.v]]]
    puts "eqcheck_gating.tcl: $name side synthesized, $gates clock gates"
}

# Registers by the clock gate in front of them, from the register record
proc gated_registers {name} {
    global work
    set count [dict create]
    foreach line [split [read_file [file join $work $name registers.tsv]] \n] {
        if {[regexp {\tkept\t.*\tbehind the clock gate (\S+)$} $line -> gate]} {
            dict incr count $gate
        }
    }
    return $count
}

# The gated side takes the base's register names, so that registers moved
# into generate blocks still pair by name.
synthesize base words=[file join $work base words.v]
synthesize gated words=[file join $work gated words.v] like=[file join $work base txfa.v]

set base_gates [gated_registers base]
set new_gates 0
set new_registers 0
dict for {gate registers} [gated_registers gated] {
    if {![dict exists $base_gates $gate]} {
        incr new_gates
        incr new_registers $registers
    }
}
puts "eqcheck_gating.tcl: $new_registers registers behind $new_gates clock gates that the base lacks"

# ----------------------------------------------------------------------------
# Jobs
# ----------------------------------------------------------------------------

# Each way takes one side as read and the other as synthesized
set template  [read_file [file join $tools_dir txfa_gating.eqcheck.yaml]]
set libraries "\[[join [lmap lib $liberty_files {string cat ' $lib '}] {, }]\]"
set job [string map [list LIBERTY_FILES $libraries THREADS $option(threads)] $template]

set verdicts {}
foreach {way golden candidate} {
    forward base/words.v  gated/txfa.v
    reverse gated/words.v base/txfa.v
} {
    set folder [file join $work $way]
    file delete -force $folder
    file mkdir [file join $folder in]
    file copy [file join $work $golden] [file join $folder in golden.v]
    file copy [file join $work $candidate] [file join $folder in candidate.v]
    set handle [open [file join $folder gating.yaml] w]
    puts -nonewline $handle $job
    close $handle

    cd $folder
    set code 0
    if {[catch {exec eqcheck --config gating.yaml >@stdout 2>@stderr} result options]} {
        set error [dict get $options -errorcode]
        set code [expr {[lindex $error 0] eq "CHILDSTATUS" ? [lindex $error 2] : 5}]
    }
    puts "eqcheck_gating.tcl: $way ($golden against $candidate) ended with $code"
    if {$code == 1} { puts "eqcheck_gating.tcl: waves of the difference in [file join $folder trace.vcd]" }
    lappend verdicts $code
}

foreach code $verdicts {
    if {$code != 0} {
        puts stderr "eqcheck_gating.tcl: exit $code, which is no pass"
        exit $code
    }
}
puts "eqcheck_gating.tcl: equivalent both ways, register by register"
