source flow/lib/stage.tcl
source flow/lib/closure.tcl
source flow/lib/finish.tcl
source flow/crabapple_psm/setup.tcl
source flow/crabapple_psm/scan.tcl

begin_stage eco

# NAMES AND PARASITICS
# Extraction drops the router's patches from the wires in memory, so it runs in a session of its
# own on a copy that is saved first, as this stage's database until the repair saves it again. The
# names are separated before, so that the SPEF reads whole.
set named_spef [stage_report eco named.spef]
if {[info exists ::env(ECO_EXTRACTION)]} {
  load_clocked_stage route
  separate_names
  save_stage
  define_process_corner -ext_model_index 0 $::platform_dir/rcx_patterns.rules
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $named_spef
  exit
}
log_step "extraction"
exec env ECO_EXTRACTION=1 openroad -no_init -exit flow/crabapple_psm/eco.tcl >@ stdout 2>@ stderr

load_clocked_stage eco
foreach scene {SS FF} {
  read_spef -corner $scene $named_spef
}
puts [timing_line "routed"]

# REPAIR
# Setup and hold are repaired on the extracted wires, with small margins for the difference to
# sign-off's own extraction.
log_step "repair"
set snapshot [instance_snapshot]
buffer_bare_ports BUFx4_ASAP7_75t_L {clk cfg_clk}
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 5
set changed [changed_instances $snapshot]
puts "eco: [llength $changed] instances new, resized or moved by repair"

# ROUTING OF THE CHANGES
if {$changed ne {}} {
  log_step "placement of the changes"
  global_route -start_incremental
  place_changed_cells $changed
  set changed [changed_instances $snapshot]
  puts "eco: [unroute_nets_of $changed] nets unrouted around [llength $changed] instances"
  global_route -end_incremental
  check_placement -verbose
  global_connect
  check_supply_pins

  log_step "detailed route"
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set violations_file [stage_report eco drc.rpt]
  detailed_route -output_drc $violations_file -verbose 1
  if {![design_is_routed -verbose]} {
    utl::error FLW 53 "the design has unrouted nets after the ECO"
  }
  report_router_violations $violations_file
}
save_stage

# REPORTS
log_step "reports"
extract_routed_parasitics eco
report_utilization
report_stage_timing eco
end_stage
