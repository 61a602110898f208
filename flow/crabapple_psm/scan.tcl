source flow/lib/scan.tcl

# SCAN FLOPS
set scan_twins {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set scan_enable_port scan_en
set scan_mode_port scan_mode

# CHAINS
# Chains never mix clocks, so the clk flops fill chains 0 to 22 and the cfg_clk flops chain 23.
# SDFH has only QN, so every chain inverts at each flop.
set scan_chains {
  {clk 23 0}
  {cfg_clk 1 23}
}
set scan_chain_limit 450
