source flow/lib/stage.tcl
source flow/lib/closure.tcl
source flow/lib/clock.tcl
source flow/lib/ports.tcl
source flow/lib/chains.tcl
source flow/crabapple_psm/setup.tcl
source flow/crabapple_psm/scan.tcl

begin_stage cts
load_stitched_stage stitch

set_routing_layers -signal $signal_layers -clock $clock_layers

# CLOCK GATES
log_step "clock gates"
place_clock_gates 5.0
detailed_placement

# MACRO CLOCKS
set macro_clock_pin clk
set detached [detach_macro_clocks $macro_clock_pin]

# CLOCK TREE
# Wire estimates for the tree are on M5, where it is routed. The upper levels carry long wires and
# many clock gates, so they may take the stronger buffers. The tree is built from SLVT buffers,
# because the latest leaves of run r07 sat behind nine stages (trunk, four levels to the clock
# gates, the gate, three below it) and every register was balanced to them. Clusters stay at 30
# sinks: with 50, the builder filled leaves to the fanout limit of 32 and then added a dummy load.
# The builder counts the clock gates as macros. Its default groups four gates within 168 um under
# one buffer, and the 12 such buffers of each half took the gates to 200 ps. Groups of eight within
# 60 um halve the wire below each buffer.
log_step "clock tree"
clock_tree_synthesis -buf_list {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
  -root_buf BUFx24_ASAP7_75t_SL -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
  -macro_clustering_size 8 -macro_clustering_max_diameter 60 -repair_clock_nets
buffer_clock_trunk clk BUFx16f_ASAP7_75t_SL 3.0

# MACRO CLOCKS AND BALANCING
# The macros are hung on the tree before the leaves are balanced, so that their load is counted.
log_step "macro clocks"
read_constraints_after_tree
remove_tree_delays
collapse_small_gated_trees 4
drive_gated_trees ICGx4_ASAP7_75t_L 4
# The buffer drives up to 120 um of wire to the macro pin, which took a BUFx4 to 289 ps of slew.
hang_macro_clocks $detached $macro_clock_pin BUFx12_ASAP7_75t_L

log_step "leaf balancing"
foreach clock {clk cfg_clk} {
  balance_clock_leaves $clock SS 3.0 6
}
detailed_placement

# CHAIN ORDER
log_step "chain order"
set chains [reorder_scan_chains $scan_chains $scan_chain_limit $asynchronous_ports 10.8]
write_chain_report $chains [stage_report cts scan_chains.txt]

# TIMING AFTER THE TREE
read_constraints_after_tree
estimate_parasitics -placement
report_clock_figures clk SS
report_clock_figures clk FF
report_clock_figures cfg_clk SS
report_macro_clocks $macro_clock_pin
report_clock_skew -setup -scenes SS -digits 1
puts [timing_line "after the tree"]

# REPAIR
# Hold is repaired with a margin, because routing and flat timing at sign-off each took a few
# picoseconds of hold from an early estimate.
log_step "detailed placement"
detailed_placement

# Slew is repaired with a margin of 15%. In run r07 detailed routing raised the slew of short
# signal nets by up to 8% over the global-route estimate (an inverter on 49 um, 195 to 211 ps).
log_step "electrical repair"
estimate_parasitics -placement
repair_design -slew_margin 15 -cap_margin 10

log_step "setup repair"
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100
puts [timing_line "after setup repair"]

log_step "hold repair"
# Hold repair can stop at its buffer limit. The flow goes on with what it left, and the hold
# misses then stand in the report.
set before [count_instances]
if {[catch {repair_timing -hold -hold_margin 8 -max_buffer_percent 25} message]} {
  puts "hold repair stopped: $message"
}
set hold_buffers [expr {[count_instances] - $before}]
puts "hold repair: $hold_buffers buffers"

log_step "detailed placement"
detailed_placement
check_placement -verbose
global_connect
check_supply_pins
save_stage

# REPORTS
log_step "reports"
estimate_parasitics -placement
report_utilization
report_clock_figures clk SS
report_clock_figures clk FF
report_macro_clocks $macro_clock_pin
report_stage_timing cts
report_register_file_ports cts
end_stage
