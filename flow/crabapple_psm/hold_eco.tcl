source flow/lib/stage.tcl
source flow/lib/closure.tcl
source flow/lib/eco.tcl
source flow/lib/clock.tcl
source flow/lib/clock_plan.tcl
source flow/crabapple_psm/setup.tcl
source flow/crabapple_psm/scan.tcl

begin_stage hold_eco

# HOLD ECO
# The ECO stage repairs hold to a margin of 3 ps on the route's extraction and then routes its
# changes, which redraws wires around them. In run r20 that left one scan shift hop across two
# leaves (u_search.u_ctrl.g_reference[1].reference_pair_q[159] to u_search.u_rf.g_entry[11].entry_q[23],
# SI) at -0.1 ps at FF on the ECO's own extraction, and sign-off read -0.066 ps there. This stage
# repairs hold once more on that extraction, with the same margin and hold cells, and changes
# nothing else: no setup repair, no clock cell and no routed cell moves. It places the new buffers,
# routes only their nets, and saves the ECO's database unchanged when nothing is under the margin.
load_clocked_stage eco
set eco_spef [stage_file eco spef]
foreach scene {SS FF} {
  read_spef -corner $scene $eco_spef
}
est::set_parasitics_src placement
puts [timing_line "routed"]

log_step "hold repair"
set snapshot [instance_snapshot]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.10
global_route -start_incremental
set sizes [cell_sizes]
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 3 -skip_buffer_removal
set changed [changed_instances $snapshot]
puts "hold eco: [llength $changed] instances new or resized by repair"

if {$changed ne {}} {
  # Every cell that was there before holds its place and size; only the new buffers move.
  set existing [dict create]
  foreach instance [[ord::get_db_block] getInsts] {
    if {[dict exists $sizes [$instance getName]]} {
      dict set existing [$instance getName] 1
    }
  }
  legalize_around_held $existing $sizes
  set changed [changed_instances $snapshot]
  check_placement -verbose
}
set open_nets [changed_nets $snapshot]
puts "hold eco: [unroute_nets $open_nets] nets unrouted around [llength $changed] new or resized instances"
global_route -end_incremental

if {$open_nets ne {}} {
  log_step "detailed route"
  global_connect
  check_supply_pins
  set violations_file [stage_report hold_eco drc.rpt]
  set_debug_level DRT report 1
  set violations [route_open_nets $violations_file]
  puts "hold eco route: $violations violations"
  if {![design_is_routed -verbose]} {
    utl::error FLW 56 "the design has unrouted nets after the hold ECO"
  }
  if {$violations > 0 || [report_router_violations $violations_file] > 0} {
    utl::error FLW 57 "the hold ECO's detailed route left violations"
  }
}
save_stage

# REPORTS
log_step "reports"
if {$open_nets eq {}} {
  file copy -force $eco_spef [stage_file hold_eco spef]
} else {
  extract_routed_parasitics hold_eco
}
report_utilization
report_stage_timing hold_eco
end_stage
