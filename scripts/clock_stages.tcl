# Where the spread of clk at the flops comes from: for each register clock pin of clk, the chain of
# clock cells back to the port, with the rising arrival and slew at each cell's clock input. One
# corner per session. scripts/clock_stages.py sums the chains up by stage.
#   DATABASE, SPEF (else placement estimates), CORNER (SS, TT or FF), OUT (the table)
source flow/lib/timing.tcl
source flow/lib/stage.tcl
source scripts/clock_session.tcl

set design crabapple_psm
proc cannot_measure {reason} {
  puts "CLOCK STAGES FAIL: $reason"
  exit 2
}
foreach name {DATABASE CORNER OUT} {
  if {![info exists ::env($name)]} {
    cannot_measure "set $name"
  }
}
set sdc_file constraints/${design}_func.sdc
foreach file [list $::env(DATABASE) $sdc_file] {
  if {![file exists $file]} {
    cannot_measure "no file $file"
  }
}
open_clock_session $::env(DATABASE) $sdc_file $::env(CORNER)

proc clock_input {instance} {
  foreach iterm [$instance getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return ""
}

set out [open $::env(OUT) w]
puts $out "# sink\tarrival_ps\tthen, from the sink up: cell, master, arrival_ps and slew_ps at its clock input"
set count 0
foreach pin [all_registers -clock clk -clock_pins] {
  set sink [clock_latency $pin]
  if {$sink eq ""} {
    cannot_measure "no arrival at [get_full_name $pin]"
  }
  set fields [list [get_full_name $pin] [format %.1f $sink]]
  set net [[sta::sta_to_db_pin $pin] getNet]
  for {set depth 0} {$net ne "NULL" && [$net getBTerms] eq "" && $depth < 20} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      cannot_measure "[$net getName] has no driver"
    }
    set instance [$driver getInst]
    set input [clock_input $instance]
    if {$input eq ""} {
      cannot_measure "[$instance getName] has no clock input"
    }
    set input_pin [get_pins [$input getName]]
    set time [clock_latency $input_pin]
    if {$time eq ""} {
      cannot_measure "no arrival at [$input getName]"
    }
    lappend fields [$instance getName] [[$instance getMaster] getName] [format %.1f $time] \
      [format %.1f [get_property $input_pin slew_max]]
    set net [$input getNet]
  }
  if {$net eq "NULL" || [$net getBTerms] eq ""} {
    cannot_measure "the chain of [get_full_name $pin] does not reach a port"
  }
  puts $out [join $fields \t]
  incr count
}
close $out
if {$count == 0} {
  cannot_measure "clk reaches no register"
}
puts "clock stages: $count clock pins of clk written to $::env(OUT)"
