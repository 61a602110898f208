# CLOCKS
set shift_period 5000
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name cfg_clk -period $shift_period [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# Shift mode: scan_mode holds, and the reset pins drive the domains directly. scan_en is left free, so
# that its paths to the SE pin of every scan flop and the test enable of every clock gate are timed
# against its port budget (CORE PORTS below); the capture paths that it selects are timed at the
# shift period with them.
set_case_analysis 1 [get_ports scan_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM models have a typical view only, so their delays and checks take a 10% margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram*]

# ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 8 [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast}]
set_max_transition 200 [current_design]
set_max_fanout 32 [current_design]

source /opt/signoff/sdc.tcl

# CORE PORTS
# Chain 23 holds the cfg_clk flops, and chains 0 to 22 the clk flops.
set port_delay [expr {0.4 * $shift_period}]
set core [at_mean_arrival clk]
set core_inputs [get_ports {rst_n s_axis_tvalid s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast m_axis_tready scan_en scan_mode}]
set core_outputs [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast}]
for {set chain 0} {$chain < 23} {incr chain} {
    lappend core_inputs [get_ports scan_in[$chain]]
    lappend core_outputs [get_ports scan_out[$chain]]
}
set_input_delay {*}$core -max $port_delay $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $port_delay $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# REGISTER PORT AND CHAIN 23
set config [at_mean_arrival cfg_clk]
set config_inputs [get_ports {cfg_rst_n cfg_req cfg_we cfg_addr[*] cfg_wdata[*] scan_in[23]}]
set config_outputs [get_ports {cfg_ack cfg_rdata[*] scan_out[23]}]
set_input_delay {*}$config -max $port_delay $config_inputs
set_input_delay {*}$config -min 0 $config_inputs
set_output_delay {*}$config -max $port_delay $config_outputs
set_output_delay {*}$config -min 0 $config_outputs

# scan_en also reaches chain 23 and the bridge's clock gates. The tester drives it against both shift
# clocks, so each domain's enable paths count from a delay on its own clock. The copy on the other clock
# is held to one shift period in place of the bridge's bound of one core period (CROSSINGS), and its hold
# is cut there with the bridge's.
set_input_delay {*}$config -max $port_delay -add_delay [get_ports scan_en]
set_input_delay {*}$config -min 0 -add_delay [get_ports scan_en]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk] -through [get_ports scan_en] \
    -to [get_clocks cfg_clk]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks cfg_clk] -through [get_ports scan_en] \
    -to [get_clocks clk]

# RESETS
# The tester holds both reset pins inactive through the shift, and scan_mode takes the domains' resets
# straight from the pins, so the first stage of each reset synchronizer captures nothing that is used.
# Hold to those two stages is cut, as in mission mode.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}] -to [get_cells {u_rst_sync.meta_q* u_cfg_rst_sync.meta_q*}]

# CROSSINGS
# No chain mixes the clocks, so the bridge's paths between them carry nothing while shifting. They keep the
# mission mode's bound of one core period (943 ps), and hold is cut because the two trees are not balanced
# against each other.
set_max_delay 943 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# The acknowledge level and the read data return the same way.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
