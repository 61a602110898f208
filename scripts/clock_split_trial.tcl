# Trial of the clock slew repairs on a routed database of release 1.2, up to the repair: no timing
# repair and no detailed route. The routed nets keep the extraction that is read; the nets that the
# repair makes or changes get placement estimates, as in the ECO stage.
#   BUILD_DIR (a build of 1.2, whose route stage is read), SPEF (that route's extraction),
#   LIMIT (ps at SS), MODE (split: flow/lib/clock_split.tcl, up to three passes; buffer: the ECO
#   stage's repair_clock_sink_slew, one pass with a BUFx12 SLVT)
source flow/lib/stage.tcl
source flow/lib/closure.tcl
source flow/lib/eco.tcl
source flow/lib/clock.tcl
source flow/lib/clock_plan.tcl
source flow/lib/clock_split.tcl
source flow/crabapple_psm/setup.tcl
source flow/crabapple_psm/scan.tcl

foreach name {BUILD_DIR SPEF LIMIT MODE} {
  if {![info exists ::env($name)]} {
    utl::error FLW 81 "set $name"
  }
}
set limit $::env(LIMIT)
set mode $::env(MODE)
if {$mode ni {split buffer}} {
  utl::error FLW 82 "MODE is split or buffer, not $mode"
}
load_clocked_stage route
# The estimator is set up by a first estimate, which the extraction then replaces on every net it
# names.
estimate_parasitics -placement
foreach scene {SS FF} {
  read_spef -corner $scene $::env(SPEF)
}
est::set_parasitics_src placement
puts [timing_line "routed"]
report_clock_figures clk SS
report_clock_figures clk FF

set snapshot [instance_snapshot]
for {set pass 0} {$pass < 3} {incr pass} {
  if {$mode eq "split"} {
    set count [llength [split_clock_nets $limit]]
  } else {
    set count [repair_clock_sink_slew BUFx12_ASAP7_75t_SL $limit]
  }
  if {$count == 0} {
    break
  }
  place_changed_cells [changed_instances $snapshot]
  foreach net [changed_nets $snapshot] {
    est::estimate_parasitic_net [sta::find_net [$net getName]]
  }
  if {$mode eq "buffer"} {
    break
  }
}
puts [timing_line "after clock slew repair ($mode)"]
report_clock_figures clk SS
report_clock_figures clk FF
puts "clock slew repair: [llength [changed_instances $snapshot]] cells new or moved, [llength [changed_nets $snapshot]] nets changed"
set over 0
set worst 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $limit} {
    incr over
  }
}
puts [format "register clock pins over %s ps at SS: %d, worst %.1f ps at %s" $limit $over $worst $worst_pin]
