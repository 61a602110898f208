source flow/lib/stage.tcl
source flow/lib/closure.tcl
source flow/lib/clock.tcl
source flow/lib/clock_plan.tcl
source flow/lib/eco.tcl
source flow/lib/clock_split.tcl
source flow/lib/clock_balance.tcl
source flow/crabapple_psm/setup.tcl
source flow/crabapple_psm/scan.tcl

begin_stage grt

# ROUTING LAYERS
# The pins and most short nets crowd M2 and M3, so the global router leaves more of them free for
# pin access and pushes longer nets up. On this flat block that shortens detailed routing.
proc global_route_block {report} {
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_global_routing_layer_adjustment M2 0.45
  set_global_routing_layer_adjustment M3 0.35
  set_global_routing_layer_adjustment M4-M7 0.10
  log_step "pin access"
  pin_access
  log_step "global route"
  global_route -congestion_iterations 50 -congestion_report_file $report -verbose
  estimate_parasitics -global_routing
}

# BALANCE ON GLOBAL-ROUTE WIRES
# The last change to the size, place or connections of any clock cell, in a session of its own: the
# resizer refused its first command after clock cells were sized on global-route wires in the same
# session (EST-0104, inconsistent parasitics state). Drivers whose register clock pins read over 45 ps
# at SS are made stronger, or their nets split, in passes that each end with an incremental route, so
# that a copy's net is routed before it is measured: split within the balance, copies without a route
# took the spread from 42.4 to 65.1 ps on release 1.0's placement. Then the leaves are balanced by size and
# flavour, each round on the global routes as they stand, and the bound is checked once more by size
# alone. The cells that moved are routed again incrementally. The balanced database, its clock
# snapshot and its global-route parasitics are written for the session below.
# Only the registers' clock pins are bounded here, the pins that sign-off bounds. Global-route wires
# read high against the route on the pins that matter: on release 1.0's tree (run r19), the 134
# register clock pins over 45 ps on global-route wires read at most 1.013 times that on the final
# extraction, and none over 52.1 ps, and pins over 55 ps read at most 0.854 times it. Bounding
# the gates' and tree buffers' pins as well split 91 nets in run r18, each copy loading the gate
# or buffer above it, and took the spread from 35.2 to 44.4 ps; with registers only, 41.5 ps.
proc report_grt_clock_slew {when} {
  lassign [clock_slew_over 45.0 registers] worst over
  lassign [clock_slew_over 45.0 all] worst_all over_all
  puts [format "clock slew %s: register clock pins worst %.1f ps at SS, %d over 45 ps; all clock sink pins worst %.1f ps, %d over 45 ps" \
    $when $worst [llength $over] $worst_all [llength $over_all]]
}

set leaf_ladder {
  BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
}
set driver_ladder [concat $leaf_ladder {BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}]
set gate_ladder {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}

if {[info exists ::env(GRT_BALANCE)]} {
  load_clocked_stage cts
  set held [read_held_cells [stage_report cts held_cells.txt]]
  global_route_block [stage_report grt congestion.rpt]
  puts [timing_line "after global route"]
  report_clock_figures clk SS
  report_grt_clock_slew "on global-route wires"

  log_step "balance on global-route wires"
  set offsets [leaf_offsets [port_registers [concat $unregistered_ports $asynchronous_ports]] -10.0]
  # The leaves aim at the upper quartile of their middles, since the latest sit behind the upper
  # tree's latest taps with every ladder at its top (on release 1.0's placement, 22 ps after the median).
  set balance_quantile 0.75
  set balance_start [cell_sizes]
  for {set pass 0} {$pass < 3} {incr pass} {
    global_route -start_incremental
    set changed [bound_clock_slew 45.0 $driver_ladder $gate_ladder $held 2 global_routing 1 registers]
    legalize_around_held $held $balance_start
    global_route -end_incremental
    if {$changed == 0} {
      break
    }
  }
  estimate_parasitics -global_routing
  report_clock_figures clk SS
  global_route -start_incremental
  for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -global_routing
    if {[balance_round clk SS 3.0 $leaf_ladder 8.0 42.0 $offsets $gate_ladder $held] == 0} {
      break
    }
  }
  bound_clock_slew 45.0 $driver_ladder $gate_ladder $held 3 global_routing 0 registers
  legalize_around_held $held $balance_start
  global_route -end_incremental
  estimate_parasitics -global_routing -spef_file [stage_report grt balanced.spef]
  puts [timing_line "after balance"]
  report_clock_figures clk SS
  report_clock_figures clk FF
  report_macro_clocks clk
  report_grt_clock_slew "after balance on global-route wires"
  write_clock_snapshot [stage_report grt clock_network.txt]
  write_db [stage_report grt balanced.odb]
  exit
}
exec env GRT_BALANCE=1 openroad -no_init -exit flow/crabapple_psm/balanced_grt.tcl >@ stdout 2>@ stderr

# REPAIR
# On the balanced database, routed globally afresh. Its clock cells are held from here on like
# release 1.1's, and every later database is compared with the snapshot. Only the cells that repair
# touches are placed and routed again. This is the last repair before the route, so slew gets a
# margin of 20%: in run r07 detailed routing raised the slew on scan shift nets by up to 21% over
# the global-route estimate (167 to 202 ps on 65 um of wire).
set ::clock_tree_built 1
read_db [stage_report grt balanced.odb]
prepare_design
release_scan_enable
set held [read_held_cells [stage_report cts held_cells.txt]]
lassign [clock_network {clk cfg_clk}] cells gates sinks
foreach instance [concat $cells $gates] {
  dict set held [$instance getName] 1
}
global_route_block [stage_report grt congestion_balanced.rpt]
puts [timing_line "after global route of the balanced tree"]

log_step "repair"
set before [count_instances]
global_route -start_incremental
set sizes [cell_sizes]
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal -skip_gate_cloning
# Hold keeps the tree stage's margin of 3 ps, with the kit's hold delay cells free as there.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 3 -skip_buffer_removal
legalize_around_held $held $sizes
global_route -end_incremental -congestion_report_file [stage_report grt congestion_repaired.rpt]
puts "repair after global route: [expr {[count_instances] - $before}] cells added"

# CLOCK SLEW ON THE ROUTES THAT GO TO THE ROUTER
# The balance measured its own incremental routes, and this session routes the design afresh, so
# a leaf can reach the router on another tree than the one that was bounded. In run r20 the leaf
# net of u_search.u_ctrl.reference_row_q (a BUFx16f and 23 registers) read 30 to 40 ps at SS after
# the balance and up to 64.5 ps on this session's routes, with the same wire and capacitance
# (19 fF) but a tree whose farthest Elmore delay was 25.9 ps against 11.8; the router followed
# these routes and the ECO stage's extraction read 62.7 ps there. The register clock pins are
# therefore bounded once more on these routes, as in the balance: the driver a step stronger where
# the tree stage left it free, else the net split, each pass ending with an incremental route. The
# clock cells change here only after the session's last resizer command (EST-0104, above), the
# clock network stays held in place around them, and the snapshot is written again, so that it is
# the clock network that the router receives.
log_step "clock slew on the routes"
report_grt_clock_slew "on the routes of the repair"
set tree_held [read_held_cells [stage_report cts held_cells.txt]]
set bound_start [cell_sizes]
for {set pass 0} {$pass < 3} {incr pass} {
  global_route -start_incremental
  set changed [bound_clock_slew 45.0 $driver_ladder $gate_ladder $tree_held 2 global_routing 1 registers]
  legalize_around_held $held $bound_start
  global_route -end_incremental -congestion_report_file [stage_report grt congestion_bounded.rpt]
  if {$changed == 0} {
    break
  }
}
estimate_parasitics -global_routing
report_grt_clock_slew "on the routes to the router"
write_clock_snapshot [stage_report grt clock_network.txt]

check_placement -verbose
global_connect
check_supply_pins
save_stage

# REPORTS
log_step "reports"
estimate_parasitics -global_routing -spef_file [stage_report grt repaired.spef]
report_utilization
report_clock_figures clk SS
report_clock_figures clk FF
report_stage_timing grt
end_stage
