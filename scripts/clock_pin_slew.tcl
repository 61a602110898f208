# Slew at every register clock pin at one corner, on a database with its extraction (SPEF) or
# placement estimates: the table, and the worst pins against a bound.
#   DATABASE, CORNER (SS, TT or FF), OUT (the table), SPEF (optional), BOUND in ps (60 when unset)
source flow/lib/timing.tcl
source flow/lib/stage.tcl
source scripts/clock_session.tcl

set design crabapple_psm
proc cannot_measure {reason} {
  puts "CLOCK PIN SLEW FAIL: $reason"
  exit 2
}
foreach name {DATABASE CORNER OUT} {
  if {![info exists ::env($name)]} {
    cannot_measure "set $name"
  }
}
if {![file exists $::env(DATABASE)]} {
  cannot_measure "no file $::env(DATABASE)"
}
set bound [expr {[info exists ::env(BOUND)] ? $::env(BOUND) : 60.0}]
open_clock_session $::env(DATABASE) constraints/${design}_func.sdc $::env(CORNER)

# TABLE
set rows {}
foreach clock {clk cfg_clk} {
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    lappend rows [list [get_full_name $pin] [expr {[get_property $pin slew_max]}]]
  }
}
if {$rows eq {}} {
  cannot_measure "no register clock pin"
}
set rows [lsort -real -decreasing -index 1 $rows]
set out [open $::env(OUT) w]
puts $out "# register clock pin\tslew_ps at $::env(CORNER), written by scripts/clock_pin_slew.tcl"
set over 0
foreach row $rows {
  puts $out [format "%s\t%.1f" {*}$row]
  if {[lindex $row 1] > $bound} {
    incr over
  }
}
close $out
lassign [lindex $rows 0] worst_pin worst
puts [format "clock pin slew at %s: %d pins, worst %.1f ps at %s, %d over %.1f ps" $::env(CORNER) [llength $rows] \
  $worst $worst_pin $over $bound]
