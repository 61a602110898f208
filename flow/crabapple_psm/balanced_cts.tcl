source flow/lib/stage.tcl
source flow/lib/closure.tcl
source flow/lib/clock.tcl
source flow/lib/ports.tcl
source flow/lib/functional_eco.tcl
source flow/lib/clock_plan.tcl
source flow/lib/eco.tcl
source flow/lib/clock_split.tcl
source flow/lib/clock_balance.tcl
source flow/crabapple_psm/setup.tcl
source flow/crabapple_psm/scan.tcl

begin_stage cts
# The placed database that the chain starts from, and the scan chain report of its chain order
set start_database $::env(START_DATABASE)
set start_chains $::env(START_CHAINS)

# RELEASE 1.3
# The tree of release 1.2 with the gate stage and the leaves balanced together, the upper tree's
# last level kept short, the clock pin slew bounded here rather than in later stages, and the kit's
# hold delay cells free for hold repair. The plan is the specification's section on the clocking of
# release 1.3.

# START
# A placed database, down to its placed cells: fill, wiring, the clock network and the hold buffers
# go. Every other cell stays where it is. Release 1.3 starts from release 1.1's final database, and
# release 1.4 from the global route database of its own placement, made by release 1.0's stages.
read_db $start_database
set block [ord::get_db_block]
prepare_design
release_scan_enable

log_step "strip"
remove_fill
remove_signal_wiring
remove_clock_network {clk cfg_clk}
remove_hold_buffers hold*
write_held_cells [stage_report cts held_cells.txt]
set held [read_held_cells [stage_report cts held_cells.txt]]
set start_sizes [cell_sizes]
set_routing_layers -signal $signal_layers -clock $clock_layers

# CLOCK GATES
# Each gate keeps its place on the centre of its registers. A gate clocked by another gate drives its
# few registers itself, in place of a leaf buffer, so that they stay at the depth of all others.
lassign [clock_network {clk cfg_clk}] cells gates sinks
set inner_gates {}
foreach gate $gates {
  lassign [net_driver [[$gate findITerm CLK] getNet]] kind driver
  if {$kind eq "pin"} {
    set registers [llength [register_sinks [[$gate findITerm GCLK] getNet]]]
    puts "clock gate [$gate getName] is clocked by [[$driver getInst] getName] and drives $registers registers"
    if {$registers > 24} {
      utl::error FLW 71 "clock gate [$gate getName] behind another gate drives $registers registers"
    }
    lappend inner_gates $gate
  }
}

# LEAVES
# Leaves follow the frozen chain order of release 1.1, at most 30 registers within 40 um, and each
# leaf buffer is sized to its registers.
log_step "leaves"
set order [scan_order]
set leaf_sizes {8 BUFx3_ASAP7_75t_L 14 BUFx4_ASAP7_75t_L 22 BUFx6f_ASAP7_75t_L 99 BUFx8_ASAP7_75t_L}
foreach clock {clk cfg_clk} {
  set roots [list [[$block findBTerm $clock] getNet]]
  foreach gate $gates {
    if {[port_behind [$gate findITerm CLK]] eq $clock && $gate ni $inner_gates} {
      lappend roots [[$gate findITerm GCLK] getNet]
    }
  }
  build_leaves $roots $order 30 40.0 $leaf_sizes $clock
}

# GATE STAGE
# Every gate and gate copy is an ICGx4, also where it drives a single leaf: an ICGx1 there took
# 41 ps (up to 57) to the input of a BUFx10 SLVT leaf against 19 ps to a BUFx4 (run r17), so the
# gate's delay moved with the leaf's size. A single-leaf gate that comes out early is slowed by its
# leaf. Held gates are sized in place and keep release 1.1's size where a held neighbour leaves no
# room; balancing then takes those to SLVT, which needs none. A gate with more than two leaves is
# cloned, a copy for each pair.
log_step "gate stage"
set gate_cell ICGx4_ASAP7_75t_L
set gate_ladder {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
foreach gate $gates {
  if {[[$gate getMaster] getName] ne $gate_cell} {
    $gate swapMaster [[ord::get_db] findMaster $gate_cell]
  }
}
revert_crowded_sizes $held $start_sizes

# A held gate that keeps a smaller size for want of room drives only its nearest leaf, and its
# other leaves go to ICGx4 copies. On release 1.0's placement 18 such ICGx1 gates read up to 137 ps
# at the inputs of their two leaves each.
set clones {}
set small_gates {}
foreach gate $gates {
  if {$gate in $inner_gates} {
    continue
  }
  if {[[$gate getMaster] getName] ne $gate_cell} {
    lappend small_gates $gate
    set copies [clone_gate $gate 1]
    foreach copy $copies {
      $copy swapMaster [[ord::get_db] findMaster $gate_cell]
    }
    lappend clones {*}$copies
    puts "clock gate [$gate getName] keeps [[$gate getMaster] getName] for want of room and drives one leaf"
  } else {
    lappend clones {*}[clone_gate $gate 2]
  }
}
puts "clock gates: [llength $clones] clones, [llength $small_gates] held gates smaller than $gate_cell"

# Leaves of ungated registers hang from buffers in the clock gates' place, a few leaves each. The
# SRAM clock pins hang on the upper tree beside the gates, so the SRAMs are clocked two stages
# ahead of their staging flops. With a buffer of their own they led those flops by 20 ps at FF, and
# hold repair put buffers on 480 of their inputs.
foreach clock {clk cfg_clk} {
  set port_net [[$block findBTerm $clock] getNet]
  set free {}
  foreach iterm [input_iterms $port_net] {
    if {[string match ${clock}_leaf_* [[$iterm getInst] getName]]} {
      lappend free $iterm
    }
  }
  set depth [expr {[llength $free] > 6 ? 3 : 0}]
  buffer_level $free $depth BUFx6f_ASAP7_75t_SL ${clock}_branch
}


# UPPER TREE
# The tree builder balances the wire from the root to the gate stage's pins of clk, which all sit
# two stages above the registers: gates, branch buffers and the SRAM clock pins. Its last level is
# kept short by the slew bound below, which makes each last-level buffer stronger and then cuts its
# net in two. Sink clustering in the builder, tried on release 1.0's placement, left four level-2
# nets of 146 um with 10 to 14 cluster buffers each at 98 to 134 ps, and spread the gate stage's
# inputs over 36 ps between the 5% and 95% points, against 19 ps without it.
log_step "upper tree"
clock_tree_synthesis -clk_nets clk -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -root_buf BUFx16f_ASAP7_75t_SL -macro_clustering_size 6 -macro_clustering_max_diameter 40 -apply_ndr none \
  -dont_use_dummy_load
buffer_clock_trunk clk BUFx24_ASAP7_75t_SL 3.0

set cfg_net [[$block findBTerm cfg_clk] getNet]
buffer_level [input_iterms $cfg_net] 0 BUFx6f_ASAP7_75t_L cfg_clk_root
buffer_clock_trunk cfg_clk BUFx6f_ASAP7_75t_L 3.0
legalize_around_held $held [cell_sizes]

# BALANCE
# On placement wires at SS: the clock pin slew bound first, which sets each driver's least size and
# splits the nets past it, then leaf sizes and the gate stage together, the bound and the sizes
# again, and only then delay buffers ahead of leaves still early at the bottom of their ladder, so
# that no split hangs a copy on a delay buffer's net. The delay buffers are BUFx4: a BUFx2 ahead of a
# large leaf was the latest stage of all on global-route wires. The last bound only sizes. The global
# route stage bounds and balances once more on its own wires.
log_step "balance"
read_constraints_after_tree
set leaf_ladder {
  BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
}
set driver_ladder [concat $leaf_ladder {BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}]
# The input stream registers take their data from the pins with no minimum input delay, counted from
# the mean clock arrival, so their leaves aim 10 ps early (15 ps in release 1.2, which cost 15 ps of skew).
set offsets [leaf_offsets [port_registers [concat $unregistered_ports $asynchronous_ports]] -10.0]
set balance_start [cell_sizes]
proc balance_rounds {rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    if {[balance_round clk SS $::balance_tolerance $::leaf_ladder 8.0 $::leaf_slew_bound $::offsets \
           $::gate_ladder $::held] == 0} {
      break
    }
  }
}
# The leaves aim at the upper quartile of their middles, since the latest sit behind the upper
# tree's latest taps with every ladder at its top (on release 1.0's placement, 22 ps after the median).
set balance_quantile 0.75
set balance_tolerance 3.0
set clock_slew_bound 40.0
set leaf_slew_bound 37.0
bound_clock_slew $clock_slew_bound $driver_ladder $gate_ladder $held 8 placement 1
legalize_around_held $held $balance_start
balance_rounds 8
bound_clock_slew $clock_slew_bound $driver_ladder $gate_ladder $held 6 placement 1
legalize_around_held $held $balance_start
balance_rounds 4
estimate_parasitics -placement
delay_early_stages clk SS 8.0 BUFx4_ASAP7_75t_L 14.0 $leaf_ladder $offsets
legalize_around_held $held $balance_start
balance_rounds 8
bound_clock_slew $clock_slew_bound $driver_ladder $gate_ladder $held 4 placement
balance_rounds 4
legalize_around_held $held $balance_start
estimate_parasitics -placement
lassign [clock_slew_over $clock_slew_bound] worst over
puts [format "clock slew after balance: worst %.1f ps at SS on placement wires, %d pins over %.1f ps" $worst [llength $over] $clock_slew_bound]

# FIGURES
read_constraints_after_tree
estimate_parasitics -placement
report_clock_figures clk SS
report_clock_figures clk FF
report_clock_figures cfg_clk SS
report_macro_clocks clk

# NON-DEFAULT RULE
set rule [create_clock_rule clock_tree {M4 M5 M6 M7}]
assign_clock_rule $rule {clk cfg_clk}

# CHAIN ORDER
# The chains keep the start's order, and so its report.
file copy -force $start_chains [stage_report cts scan_chains.txt]

# REPAIR
# As after the tree of release 1.0, with held cells sized only where they stand and no buffer of
# release 1.1 removed.
log_step "electrical repair"
estimate_parasitics -placement
set sizes [cell_sizes]
repair_design -slew_margin 15 -cap_margin 10

log_step "setup repair"
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffer_removal -skip_gate_cloning
legalize_around_held $held $sizes
puts [timing_line "after setup repair"]

# Hold is repaired to 3 ps here, as in the ECO stage, and not to release 1.0's 8 ps. The tree stage met
# 1,248 hold endpoints at FF (512 on the input stream, 345 SRAM inputs, 175 shift hops), and with
# 8 ps each BUFx2 bought about 5.6 ps of 9,900 ps missing: 1,772 buffers. What the route takes
# back is repaired on the extracted wires by the ECO stage.
log_step "hold repair"
estimate_parasitics -placement
set sizes [cell_sizes]
set before [count_instances]
# The kit's hold delay cells are free for hold repair in release 1.3's stages alone: the platform
# bars every xp cell to ease congestion, and a trial (run r17) halved the hold buffers with them.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
if {[catch {repair_timing -hold -hold_margin 3 -max_buffer_percent 25 -skip_buffer_removal} message]} {
  puts "hold repair stopped: $message"
}
puts "hold repair: [expr {[count_instances] - $before}] buffers"
legalize_around_held $held $sizes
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
report_macro_clocks clk
report_stage_timing cts
report_register_file_ports cts
end_stage
