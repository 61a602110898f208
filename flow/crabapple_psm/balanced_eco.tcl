source flow/lib/stage.tcl
source flow/lib/closure.tcl
source flow/lib/eco.tcl
source flow/lib/clock.tcl
source flow/lib/clock_plan.tcl
source flow/lib/clock_balance.tcl
source flow/crabapple_psm/setup.tcl
source flow/crabapple_psm/scan.tcl

begin_stage eco

# PARASITICS
# Extraction drops the router's patches from the wires in memory, so it runs in a session of its
# own on a copy that is saved first, as this stage's database until the repair saves it again.
set named_spef [stage_report eco named.spef]
if {[info exists ::env(ECO_EXTRACTION)]} {
  load_clocked_stage route
  save_stage
  define_process_corner -ext_model_index 0 $::platform_dir/rcx_patterns.rules
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $named_spef
  exit
}
log_step "extraction"
exec env ECO_EXTRACTION=1 openroad -no_init -exit flow/crabapple_psm/balanced_eco.tcl >@ stdout 2>@ stderr

load_clocked_stage eco
foreach scene {SS FF} {
  read_spef -corner $scene $named_spef
}
# The nets that the repair makes or changes get placement estimates; without a source they would
# have no wire at all.
est::set_parasitics_src placement
puts [timing_line "routed"]

# REPAIR
# Only misses on the extracted wires are repaired, because each change here costs a detailed route.
# Hold gets a margin of 3 ps: in run r08 the DRC-mode passes redrew wires around the change and
# left one repaired shift path 0.26 ps short. The incremental global route starts ahead of the
# first edit, so that it sees every net that the repair makes or changes.
log_step "repair"
set snapshot [instance_snapshot]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.10
global_route -start_incremental
set sizes [cell_sizes]

# FLAVOUR TRIM
# The last balance, on the route's own extraction, by flavour alone, so that nothing is placed or
# routed again: the route moves the leaves once more after the global route stage's balance. The
# timing and hold repair below see the clock as trimmed.
log_step "flavour trim"
set offsets [leaf_offsets [port_registers [concat $unregistered_ports $asynchronous_ports]] -10.0]
# The leaves aim at the upper quartile of their middles, since the latest sit behind the upper
# tree's latest taps with every ladder at its top (on release 1.0's placement, 22 ps after the median).
set balance_quantile 0.75
report_clock_figures clk SS
flavour_trim clk SS 3.0 $offsets 45.0 4
report_clock_figures clk SS
report_clock_figures clk FF
puts [timing_line "after flavour trim"]

# CLOCK PIN SLEW
# Checked, not repaired: no stage after the global route stage changes a clock driver or puts a
# cell into a clock net. A pin over the bound is mended in the stage that built its net. The
# bound is 50 ps at SS on this extraction: on the route of run r16, pins at 55 ps or less here read
# up to 65.4 ps at SS and 63.2 ps at TT in sign-off's extraction, against its 60 ps at TT.
lassign [clock_slew_over 50.0] worst over
puts [format "clock slew on the extracted wires: worst %.1f ps at SS, %d pins over 50 ps" $worst [llength $over]]
set channel [open [stage_report eco clock_slew_over.txt] w]
puts $channel "# clock pins over 50 ps at SS on the ECO stage's extraction, written by flow/crabapple_psm/balanced_eco.tcl"
foreach entry $over {
  puts $channel [format "%s %.1f" {*}$entry]
}
close $channel

# scan_mode is held by case analysis in every mode of sign-off, but the flow frees it for repair.
buffer_bare_ports BUFx4_ASAP7_75t_L [list clk cfg_clk $scan_mode_port]
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffer_removal -skip_gate_cloning
# The kit's hold delay cells are free here too, as in the tree and global route stages.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 3 -skip_buffer_removal
set changed [changed_instances $snapshot]
puts "eco: [llength $changed] instances new or resized by repair"

# PLACEMENT OF THE CHANGES
log_step "placement of the changes"
# A routed cell that repair sized up where it has no room takes its old size back, so that only new
# cells move.
if {$changed ne {}} {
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
puts "eco: [unroute_nets $open_nets] nets unrouted around [llength $changed] new or resized instances"
global_route -end_incremental

# DETAILED ROUTE
if {$open_nets ne {}} {
  log_step "detailed route"
  global_connect
  check_supply_pins
  set violations_file [stage_report eco drc.rpt]

  # The router writes its markers after every pass (drc.rpt-N.rpt), so that those of the first pass
  # can be set against the nets that were opened.
  set_debug_level DRT report 1
  set violations [route_open_nets $violations_file]
  puts "eco route: $violations violations"
  if {![design_is_routed -verbose]} {
    utl::error FLW 53 "the design has unrouted nets after the ECO"
  }
  if {$violations > 0 || [report_router_violations $violations_file] > 0} {
    utl::error FLW 55 "the ECO's detailed route left violations"
  }
}
save_stage

# REPORTS
# With nothing changed, the database is the named copy and the SPEF read above is its own.
log_step "reports"
if {$open_nets eq {}} {
  file copy -force $named_spef [stage_file eco spef]
} else {
  extract_routed_parasitics eco
}
report_utilization
report_stage_timing eco
end_stage
