=================================================
r18: the clock network of release 1.3, first try
=================================================

Trials on release 1.0's placement
=================================

Release 1.3's stages start from release 1.1's final database, which the
session had to rebuild from an empty build first (2 h 20 min). The tree stage
and the global route stage were tried meanwhile on release 1.0's tree-stage
database of the same rebuild, as a stand-in start: the strip removes 1.0's
tree and hold buffers as it removes 1.1's, and the placement is 1.0's global
and detailed placement, not 1.1's final one. Figures are the stages' own, at SS
on placement wires unless marked, each trial at 3 or 4 threads beside the
rebuild.

.. list-table:: Tree stage trials (skew and insertion at the flops, placement wires)
   :header-rows: 1
   :widths: 34 22 22 22

   * - trial
     - insertion at SS
     - skew at SS
     - held gates kept small
   * - sink clustering, bound 40 ps after balancing, median target
     - 241.7 to 284.0 ps
     - 42.2 ps
     - 18
   * - no clustering, bound 40 ps before balancing, nets split past their
       strongest driver, upper quartile target
     - 248.2 to 282.2 ps
     - 34.0 ps
     - 18
   * - as above, bound 35 ps, upper tree's last level not split
     - 244.1 to 289.0 ps
     - 44.9 ps
     - 18
   * - as the second, input stream 10 ps early instead of 15
     - 248.2 to 282.2 ps
     - 34.0 ps
     - 18

The clustering trial stopped balancing with its leaves from 224.4 to 285.1 ps
at a median of 249.8 ps. The builder, asked to cluster the gate stage's pins
8 to a buffer within 40 um, built two levels above the clusters, and its four
level-2 nets ran 146 um to 10 to 14 cluster buffers each (``upper tree``
listing of the trial)::

    clknet_2_0_0_clk   clkbuf_2_0_0_clk BUFx16f_ASAP7_75t_SL   loads  14 hpwl  146.9 um slew  130.3
    clknet_2_2_0_clk   clkbuf_2_2_0_clk BUFx16f_ASAP7_75t_SL   loads  11 hpwl  145.9 um slew  133.5
    gate stage inputs: 342, arrival 164.5 / 170.3 / 190.4 / 206.6 / 216.5     (clustering)
    gate stage inputs: 342, arrival 178.1 / 183.8 / 191.7 / 202.7 / 217.2     (none)

(min, 5%, median, 95% and max of the arrival at the gate stage's clock
inputs). Without clustering the builder makes five levels, whose last-level
nets drive 5 to 16 pins over 35 to 85 um at 28 to 84 ps.

Eighteen of the 96 gates of release 1.1's placement keep their ICGx1 for want
of room beside held cells. In the first trials they drove two leaves each at
up to 137.5 ps at the leaves' inputs; each now drives its nearest leaf alone.

With the median as target, the latest leaves sat 22 ps after it with gate and
leaf at the top of their ladders: register file entries behind the upper
tree's latest taps and the leaves of one branch buffer::

    +22.7 clk_leaf_3711337 BUFx24_ASAP7_75t_SL ... u_search_u_rf_g_entry_9__u_gate_u_icg_clone_3 ICGx5_ASAP7_75t_SL
    +22.2 clk_leaf_711307 BUFx12f_ASAP7_75t_SL ... clk_branch_311798 BUFx6f_ASAP7_75t_SL

so the leaves aim at the upper quartile and branch buffers got a ladder of
their own. Leaving the upper tree's last level whole after the bound (third
trial) let the copies of split gates and leaves load it to 118 ps and widened
the spread, so the last level is split like any other net below the upper
tree.

The global route stage was tried on the second trial's database. The global
route took the spread from 34.0 ps on placement wires to 42.4 ps on
global-route wires (256.3 to 298.6 ps). Three ways of balancing there:

.. list-table:: Global route stage trials (SS, global-route wires)
   :header-rows: 1
   :widths: 52 24 24

   * - balance after the global route
     - skew before
     - skew after
   * - sizes on placement wires, targets moved by each leaf's difference
       between the two wires (-13.8 to +8.8 ps about a median of +14.3 ps)
     - 42.4 ps
     - 45.0 ps
   * - sizes and splits on global-route wires
     - 42.4 ps
     - 65.1 ps
   * - sizes on global-route wires (the stage as committed)
     - 42.4 ps
     - 45.0 ps

None narrowed the spread: the earliest and latest leaves are at the ends of
their ladders, and the sizes move only the leaves between. The splits took the
spread to 65.1 ps because a copy's net has no global route until the stage
ends. The first try also stopped in its repair with ``[ERROR EST-0104]
inconsistent parasitics state``, the error that release 1.2's global route
stage met when it sized clock drivers on global-route wires (run r16), so the
stage now balances in one session and repairs in a second on the saved
database, routed globally afresh; in that form the repair ran (110 hold
buffers).

The tree stage of these trials put in 460 to 468 hold buffers (kit hold cells
free) against 1,147 in release 1.2's tree stage on 1.1's placement (run r16).
By class at FF on the second trial's database (``scripts/hold_classes.tcl``):
54 on the input stream, 84 on shift hops across leaves, 322 on other paths and
none on SRAM inputs.
