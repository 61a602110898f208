# The timing session of the clock scripts (scripts/clock_report.tcl, scripts/clock_stages.tcl): one
# corner, so that no arrival mixes corners, on a database with its extraction (SPEF) or, without
# one, placement estimates.
proc open_clock_session {database sdc_file corner} {
  suppress_message STA 1212
  suppress_message STA 1140
  foreach file [concat [liberty_files $corner {LVT SLVT}] [macro_liberty_files]] {
    read_liberty $file
  }
  read_db $database
  set_parasitics_rc
  set ::clock_tree_built 1
  read_constraints $sdc_file
  if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
  } else {
    estimate_parasitics -placement
  }
  # The arrivals below are read from the search that these reports run.
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# A clock pin's latency is taken midway between its early and late rising arrival, so the 5%
# derates of the constraints cancel, as in the port budgets. Empty where no clock arrives.
proc clock_latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set total 0.0
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL"} {
      return ""
    }
    set total [expr {$total + [$path arrival]}]
  }
  return [expr {1e12 * $total / 2}]
}
