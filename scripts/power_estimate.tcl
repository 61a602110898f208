# Power at TT with OpenSTA's default activity, by group, on one database with its parasitics (SPEF) or
# placement estimates. An estimate for plans before a route, not sign-off's figure, which comes from
# the workload's activity.
#   DATABASE, SPEF (optional)
source flow/lib/timing.tcl
source flow/lib/stage.tcl
source scripts/clock_session.tcl

set design crabapple_psm
if {![info exists ::env(DATABASE)] || ![file exists $::env(DATABASE)]} {
  puts "POWER ESTIMATE FAIL: set DATABASE to an existing database"
  exit 2
}
open_clock_session $::env(DATABASE) constraints/${design}_func.sdc TT
report_power -digits 4
