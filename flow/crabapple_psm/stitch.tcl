source flow/lib/stage.tcl
source flow/lib/closure.tcl
source flow/lib/chains.tcl
source flow/crabapple_psm/setup.tcl
source flow/crabapple_psm/scan.tcl

begin_stage stitch
load_stitched_stage place

# CHAINS
log_step "scan stitching"
set chains [stitch_scan_chains $scan_chains $scan_chain_limit $asynchronous_ports]

write_chain_report $chains [stage_report stitch scan_chains.txt]

# SCAN ENABLE TREE
# The enable reaches every scan flop and clock gate, some ten thousand pins, and repair_design
# skipped it under case analysis at placement. Its tree is built by location here, and
# repair_design then mends what the tree and the chains left.
log_step "scan enable tree"
set before [count_instances]
set enable_port_net [[[ord::get_db_block] findBTerm $scan_enable_port] getNet]
set enable_buffer [[lindex [$enable_port_net getITerms] 0] getInst]
set enable_net [[[$enable_buffer findITerm Y] getNet] getName]
buffer_static_net $enable_net BUFx6f_ASAP7_75t_L 24 10.8

log_step "repair_design"
estimate_parasitics -placement
repair_design
puts "scan enable tree and repair_design: [expr {[count_instances] - $before}] cells added"

log_step "detailed placement"
detailed_placement
check_placement -verbose

global_connect
check_supply_pins
save_stage
write_verilog [stage_file stitch v]

# TIMING
log_step "reports"
estimate_parasitics -placement
report_utilization
report_stage_timing stitch
end_stage
