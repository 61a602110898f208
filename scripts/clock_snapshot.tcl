# The clock network of a database as write_clock_snapshot lists it, set against the snapshot that
# release 1.3's global route stage wrote after its last balance. Any difference fails.
#   DATABASE, REFERENCE (the stage's snapshot), OUT (this database's snapshot)
source flow/lib/clock.tcl
source flow/lib/clock_plan.tcl
source flow/lib/clock_balance.tcl

foreach name {DATABASE REFERENCE OUT} {
  if {![info exists ::env($name)]} {
    puts "CLOCK SNAPSHOT FAIL: set $name"
    exit 2
  }
}
foreach file [list $::env(DATABASE) $::env(REFERENCE)] {
  if {![file exists $file]} {
    puts "CLOCK SNAPSHOT FAIL: no file $file"
    exit 2
  }
}
read_db $::env(DATABASE)
write_clock_snapshot $::env(OUT)

# COMPARE
proc body {file} {
  set channel [open $file]
  set lines [lrange [split [string trim [read $channel]] "\n"] 1 end]
  close $channel
  return $lines
}
set reference [body $::env(REFERENCE)]
set current [body $::env(OUT)]
if {[llength $reference] == 0} {
  puts "CLOCK SNAPSHOT FAIL: $::env(REFERENCE) lists nothing"
  exit 2
}
set before [dict create]
foreach line $reference {
  dict set before $line 1
}
set after [dict create]
foreach line $current {
  dict set after $line 1
}
set differences 0
foreach line $reference {
  if {![dict exists $after $line]} {
    puts "only in $::env(REFERENCE): $line"
    incr differences
  }
}
foreach line $current {
  if {![dict exists $before $line]} {
    puts "only in $::env(DATABASE): $line"
    incr differences
  }
}
if {$differences > 0} {
  puts "CLOCK SNAPSHOT FAIL: $differences lines differ"
  exit 1
}
puts "clock snapshot: [llength $current] lines, the same as after the last balance"
