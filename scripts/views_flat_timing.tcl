source flow/lib/timing.tcl

set design crabapple_psm
set corner $::env(CORNER)
set output_file $::env(FLAT_TIMING)

# ROUTED BLOCK
suppress_message STA 1212
suppress_message STA 1140
foreach file [concat [liberty_files $corner {LVT SLVT}] [macro_liberty_files]] {
  read_liberty $file
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)

# The sign-off constraints, with the budgets counted from this corner's mean clock arrival
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc

set output [open $output_file w]
puts $output "corner $corner"

report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

# REFERENCE ARRIVALS
# OpenSTA counts a budget from the late arrival at its reference pin in max paths and from the
# early one in min paths, so both are kept for the top. The arrivals are read after the searches
# above, which fill them.
set references 0
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock label
  set vertex [lindex [$::clock_arrival::chosen($key) vertices] 0]
  set early {}
  set late {}
  dict for {edge seconds} [::clock_arrival::edges $vertex rise min] {
    if {[lindex $edge 0] eq $clock && [lindex $edge 2] eq "rise"} {
      lappend early $seconds
    }
  }
  dict for {edge seconds} [::clock_arrival::edges $vertex rise max] {
    if {[lindex $edge 0] eq $clock && [lindex $edge 2] eq "rise"} {
      lappend late $seconds
    }
  }
  if {[llength $early] != 1 || [llength $late] != 1} {
    error "no single rising arrival of $clock at $label"
  }
  puts $output [format "reference %s %.2f %.2f %s" $clock [expr {$early * 1e12}] [expr {$late * 1e12}] $label]
  incr references
}
if {$references == 0} {
  error "the constraints chose no reference pin: no propagated clock reaches a register"
}

# PORT SLACK
# The worst setup and hold slack of the paths through each port, or - where none is timed. A port
# that no cell reads gets a slack from OpenSTA all the same, so it is written as untimed.
set ports 0
set names {}
foreach port [get_ports *] {
  lappend names [get_full_name $port]
}
foreach name [lsort -dictionary $names] {
  set port [get_ports $name]
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set read [expr {$net ne "NULL" && [llength [$net getITerms]] > 0}]
  set slacks {}
  foreach property {slack_max slack_min} {
    set value [get_property $port $property]
    lappend slacks [expr {$read && [string is double -strict $value] && abs($value) < 1e20 ? [format %.2f $value] : "-"}]
  }
  puts $output "port $name [get_property $port direction] [join $slacks]"
  incr ports
}
close $output
puts "flat timing at $corner: $references reference pins, $ports ports in $output_file"
