source flow/lib/stage.tcl
source flow/lib/closure.tcl
source flow/lib/eco.tcl
source flow/lib/functional_eco.tcl
source flow/crabapple_psm/setup.tcl
source flow/crabapple_psm/scan.tcl

begin_stage eco
set start_dir $::env(START_DIR)

# START
# Release 1.0's final database with its own extraction. The nets that the patch makes or changes get
# placement estimates.
set ::clock_tree_built 1
read_db $start_dir/final/$design.odb
prepare_design
release_scan_enable
foreach scene {SS FF} {
  read_spef -corner $scene $start_dir/final/$design.spef
}
est::set_parasitics_src placement
puts [timing_line "release 1.0"]

# CONES
# The registers that the change adds are found by name against the start database. The cones of two
# registers change as well: the shot flag takes the edge term, and bit 16 of the register read data
# now returns EDGE_FLAG.
log_step "cones"
set changed_registers {u_search.u_best.shot_flag {u_bridge.read_data_q[16]}}
write_instance_names [stage_report eco start_instances.txt]
exec $::env(PYTHON_EXE) scripts/eco_cones.py $::build_dir/synth/$design.json $::build_dir/synth/${design}_start.json \
  [stage_report eco start_instances.txt] --liberty $::build_dir/synth/lib --changed {*}$changed_registers \
  --prefix edge_flag --out [stage_report eco cones.tcl] >@ stdout

# PATCH
log_step "patch"
set fill [take_out_fill]
set snapshot [instance_snapshot]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.10
global_route -start_incremental
source [stage_report eco cones.tcl]
lassign [apply_functional_patch edge_flag $scan_twins] created loose_nets

# A port that the new logic reads gets its buffer beside the pin, as at the floorplan.
buffer_bare_ports BUFx4_ASAP7_75t_L [list clk cfg_clk $scan_mode_port]

# PLACEMENT OF THE CHANGE
# New flops join the chain of the register whose clock leaf they take, right after it, so each chain
# grows by the flops of its own leaves.
log_step "placement"
place_near_loads $created
set pairs [attach_new_flops]
set grown [insert_in_chains $pairs]
write_grown_chain_report $start_dir/cts/scan_chains.txt [stage_report eco scan_chains.txt] $grown
place_changed_cells [changed_instances $snapshot]
foreach net [changed_nets $snapshot] {
  est::estimate_parasitic_net [get_nets [$net getName]]
}
puts [timing_line "patched"]

# REPAIR
# The repair sees placement estimates for the new nets, and the route then takes about 8 ps from
# them: in run r14 a path to u_input.g_raw[2]'s clock gate left the repair at +2.5 ps and the route
# at -5.4 ps. So setup gets a margin of 15 ps.
log_step "repair"
repair_design
repair_timing -setup -setup_margin 15 -repair_tns 100
repair_timing -hold -hold_margin 3
set changed [changed_instances $snapshot]
place_changed_cells $changed
set changed [changed_instances $snapshot]
check_placement -verbose
puts "eco: [llength $changed] instances new, resized or moved"

# ROUTE OF THE CHANGE
set open_nets [concat [changed_nets $snapshot] $loose_nets]
set open_nets [lsort -unique $open_nets]
puts "eco: [unroute_nets $open_nets] nets unrouted"
global_route -end_incremental
log_step "detailed route"
global_connect
check_supply_pins
set violations_file [stage_report eco drc.rpt]

# The router writes its markers after every pass (drc.rpt-N.rpt), so that those of the first pass,
# which the route of release 1.0 met far from its changes, can be read.
set_debug_level DRT report 1
set saved_rules [relax_rule_spacing {M1 M2 M3}]
set violations [route_open_nets $violations_file]
restore_rule_spacing $saved_rules
puts "eco route: $violations violations"
if {![design_is_routed -verbose]} {
  utl::error FLW 62 "the design has unrouted nets after the ECO"
}
if {$violations > 0 || [report_router_violations $violations_file] > 0} {
  utl::error FLW 63 "the ECO's detailed route left violations"
}

# FILL
log_step "fill"
put_back_fill $fill [changed_instances $snapshot]
save_stage

# REPORTS
log_step "reports"
extract_routed_parasitics eco
report_utilization
report_stage_timing eco
end_stage
