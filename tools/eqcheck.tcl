#!/usr/bin/env tclsh
# ============================================================================
# eqcheck.tcl : eqcheck proof of a txfa netlist against the RTL
# ============================================================================
#
# Usage: tclsh tools/eqcheck.tcl [synth=DIR] [netlist=FILE] [files=LIST] [work=DIR] [lanes=N] [threads=N]

set tools_dir [file dirname [file normalize [info script]]]
set root      [file dirname $tools_dir]

set option(synth)   [file join $root build synth]
set option(netlist) ""
set option(files)   [file join $root build synth txfa.f]
set option(work)    [file join $root build eqcheck]
set option(lanes)   ""
set option(threads) 4
foreach word $argv {
    if {![regexp {^(\w+)=(.*)$} $word -> name value] || ![info exists option($name)]} {
        puts stderr "eqcheck.tcl: unknown word '$word'"
        exit 4
    }
    set option($name) $value
}
if {$option(netlist) eq ""} { set option(netlist) [file join $option(synth) txfa.v] }

# eqcheck refuses paths through links and inputs in its working folder, so it
# runs in the real folder with its inputs one level below.
file mkdir $option(work)
set work [exec readlink -f $option(work)]
set inputs [file join $work in]
file delete -force $inputs
file mkdir $inputs

source [file join $tools_dir asap7_libraries.tcl]

set sources {}
set handle [open $option(files)]
foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend sources [file normalize $line] }
}
close $handle

# ----------------------------------------------------------------------------
# Reference and netlist
# ----------------------------------------------------------------------------

# scan_out is tied low in the RTL and driven by the chains after stitching,
# so it is taken off both sides.
set command [list gatesyn ref --top txfa -o [file join $inputs ref.v] \
    --findings [file join $inputs ref.findings] --remove-port scan_out]
foreach lib $liberty_files { lappend command --lib $lib }
if {$option(lanes) ne ""} { lappend command -G LANES=$option(lanes) }
lappend command {*}$sources
exec {*}$command >@stdout 2>@stderr

set handle [open $option(netlist)]
set netlist [read $handle]
close $handle

# Taps and fill have no pins and no Liberty view, so instances without a
# single connection are left out of a layout netlist.
set unconnected [regsub -all {\n\s*[\w$]+\s+(\\\S+|[\w$]+)\s*\(\s*\);} $netlist "" netlist]
if {$unconnected} { puts "eqcheck.tcl: $unconnected instances without connections left out" }

set header_end [string first ";" $netlist [string first "module txfa" $netlist]]
set header [string range $netlist 0 $header_end]
if {![regsub {,\s*scan_out\M} $header "" header]} {
    puts stderr "eqcheck.tcl: no scan_out in the netlist's port list"
    exit 4
}
set body [string range $netlist [expr {$header_end + 1}] end]
if {![regsub {\n(\s*)output(\s+\[\d+:\d+\])?\s+scan_out;} $body "\n\\1wire\\2 scan_out;" body]} {
    puts stderr "eqcheck.tcl: no scan_out declaration in the netlist"
    exit 4
}
set handle [open [file join $inputs txfa.v] w]
puts -nonewline $handle $header$body
close $handle

file copy [file join $option(synth) stages] [file join $inputs stages]

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

set handle [open [file join $tools_dir txfa.eqcheck.yaml]]
set job [read $handle]
close $handle
set libraries "\[[join [lmap lib $liberty_files {string cat ' $lib '}] {, }]\]"
set job [string map [list LIBERTY_FILES $libraries THREADS $option(threads)] $job]
set handle [open [file join $work txfa.yaml] w]
puts -nonewline $handle $job
close $handle

cd $work
set status [catch {exec eqcheck --config txfa.yaml >@stdout 2>@stderr} result options]
if {$status} {
    set code [lindex [dict get $options -errorcode] end]
    puts stderr "eqcheck.tcl: eqcheck ended with $code, which is no pass"
    exit [expr {[string is integer -strict $code] && $code > 0 ? $code : 5}]
}
puts "eqcheck.tcl: equivalent"
