lassign $argv source target name value

# Whole commands are read, so that a setting written over several lines is replaced as one.
set input [open $source]
set commands {}
set command ""
while {[gets $input line] >= 0} {
  append command $line \n
  if {[info complete $command]} {
    lappend commands $command
    set command ""
  }
}
close $input

set output [open $target w]
set replaced 0
foreach command $commands {
  if {[regexp "^set $name\\s" $command]} {
    puts $output [list set $name $value]
    incr replaced
  } else {
    puts -nonewline $output $command
  }
}
close $output
if {$replaced != 1} {
  error "change_scan_setting: $source sets $name $replaced times"
}
puts "change_scan_setting: $name set to $value in $target"
