# ============================================================================
# write_netlist.tcl : Verilog netlist of a layout database or DEF
# ============================================================================

set layout  $::env(LAYOUT)
set netlist $::env(NETLIST_OUT)

if {![file exists $layout]} { error "write_netlist: no layout $layout" }
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
    source [file join $flow_dir config.tcl]
    source [file join $flow_dir libraries.tcl]
    foreach file $lef_files { read_lef $file }
    read_def $layout
}

file mkdir [file dirname $netlist]
write_verilog $netlist
puts "write_netlist: [llength [[ord::get_db_block] getInsts]] instances of $layout"
