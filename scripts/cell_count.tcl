#!/usr/bin/env tclsh
set planned 51000
set netlist build/crabapple_psm/synth/crabapple_psm.v
if {$argc > 0} { set netlist [lindex $argv 0] }

# READ NETLIST
if {[catch {open $netlist} channel]} {
    puts stderr "cell_count: cannot read $netlist: $channel"
    exit 1
}
set top_seen 0
set end_seen 0
set total 0
set buffers 0
set ties 0
set macros 0
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*module\s+crabapple_psm\s*\(} $line]} { set top_seen 1 }
    if {[regexp {^\s*endmodule} $line]} { set end_seen 1 }
    # Yosys ends an instance line at the open parenthesis, OpenROAD writes the first pin after it.
    if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((\.|$)} $line -> cell instance]} continue
    if {$cell eq "module"} continue
    incr total
    switch -glob $cell {
        BUF*_ASAP7_* { incr buffers }
        TIE*_ASAP7_* { incr ties }
        fakeram* { incr macros }
    }
}
close $channel
if {!$top_seen || !$end_seen || $total == 0} {
    puts stderr "cell_count: $netlist holds no complete crabapple_psm module with cells"
    exit 1
}

# JUDGE
# Buffers and ties follow from the netlist's load and constants, not from the function, so they stay out of the figure.
set logic [expr {$total - $buffers - $ties - $macros}]
set ratio [expr {double($logic) / $planned}]
puts "cells $total, of which buffers $buffers, ties $ties, macros $macros"
puts [format "logic_cells %d against %d planned (%.2f times)" $logic $planned $ratio]
if {$ratio > 1.5} {
    puts stderr "cell_count: FAIL, more than 1.5 times the planned cells"
    exit 1
}
puts "cell_count: PASS"
