source flow/lib/stage.tcl
source flow/lib/closure.tcl
source flow/lib/clock.tcl
source flow/lib/clock_balance.tcl
source flow/lib/leaf_rule.tcl
source flow/crabapple_psm/setup.tcl
source flow/crabapple_psm/scan.tcl

begin_stage route
load_clocked_stage grt

# Release 1.4 routes its leaf nets without the clock rule where their slew allows. With the rule on
# every leaf net the route of release 1.3 took 94 min against 44 without (run record r19), and release
# 1.4's first route ran at half r19's pace.
if {[info exists ::env(LEAF_RULE_BOUND)]} {
  log_step "leaf rule"
  release_leaf_rule $::env(LEAF_RULE_BOUND)
}

# DETAILED ROUTE
log_step "detailed route"
set_routing_layers -signal $signal_layers -clock $clock_layers
set violations_file [stage_report route drc.rpt]
detailed_route -output_drc $violations_file -drc_report_iter_step 5 -verbose 1

if {![design_is_routed -verbose]} {
  utl::error FLW 50 "the design has unrouted nets"
}
report_router_violations $violations_file

# The database is written before extraction, which drops the router's patches.
save_stage
write_def [stage_file route def]

# TIMING
log_step "extraction"
extract_routed_parasitics route
report_utilization
report_stage_timing route
end_stage
