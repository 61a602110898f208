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

The tree stage on release 1.1's placement
=========================================

``make balanced-cts`` on the rebuilt release 1.1 (commit 63a4557, 8 threads,
709 s)::

    leaves: 495 leaf buffers on 92 nets
    clock gates: 242 clones, 19 held gates smaller than ICGx4_ASAP7_75t_L
    [INFO CTS-0018]     Created 47 clock buffers.
    clock balance clk: 140 leaves more than 10.0 ps early get 163 delay buffers (BUFx2_ASAP7_75t_L)
    clock balance clk: 162 leaves more than 8.0 ps early get 163 delay buffers (BUFx2_ASAP7_75t_L)
    clock slew after balance: worst 63.7 ps at SS on placement wires, 64 pins over 40.0 ps
    clock rule clock_tree: 1312 nets
    [INFO RSZ-0046] Found 637 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 385 hold buffers.
    timing cts: setup WNS 6.4 ps TNS 0.0 ps at SS, hold WNS 3.1 ps TNS 0.0 ps at FF
    clock clk at SS: 10070 registers, insertion 253.6 to 286.4 ps (mean 269.9), skew 32.8 ps
    clock clk at FF: 10070 registers, insertion 174.6 to 202.1 ps (mean 184.7), skew 27.5 ps

The slew bound split 87 nets. The SRAM clock pins arrive at 202.3 to
216.6 ps at SS, 53 to 68 ps ahead of the flops' mean. The stage put in 385 hold
buffers against release 1.2's 1,147.

Global route: where the plan stops
==================================

The global route widens the spread from 32.8 ps on placement wires to about
50 ps on global-route wires, with the mean insertion 15 ps later, and no
balance at that stage took it back. Three versions of the stage ran on the
tree stage's database above (the first as ``make balanced-grt``, the others
beside it in scratch folders):

.. list-table:: Global route stage of release 1.3 (SS, global-route wires)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - version
     - after the global route
     - after the balance
     - at the stage's end
     - pins over 45 ps
   * - sizes only, no split
     - 50.3 ps
     - 47.6 ps
     - 49.8 ps (263.3 to 313.1)
     - 363
   * - splits in passes, each ended by an incremental route, then sizes
     - 50.3 ps
     - 52.2 ps
     - 55.6 ps (265.1 to 320.6)
     - 79
   * - as the second, with delay buffers made stronger ahead of late leaves
       and SLVT gates above blocked early leaves taken back to LVT
     - 50.3 ps
     - 54.2 ps
     - 54.1 ps (267.1 to 321.2)
     - 81

The latest leaves on global-route wires were BUFx24 SLVT leaves behind a
BUFx2 delay buffer, some of them copies that a split had hung on the delay
buffer's net after the delay was placed, 24 ps after the target; the
earliest were leaves at the bottom of their ladder behind SLVT gate copies,
up to 21.5 ps before it. Those leaves were early on placement wires, where
they took their delay buffers. The stage's second session routes the balanced
database globally afresh, and that route moves the spread again by up to
3.4 ps, so the balance does not see the wires that the route will follow
either.

So the start conditions of the plan are not met: the spread on global-route
wires is over release 1.1's 48.8 ps, the latest flop is over 300 ps, and clock
pins over the 45 ps bound remain (79 with splits, the worst 75 ps on a net of
the upper tree). The detailed route was not started. What this points to:

* The tree stage balances on placement wires that do not predict the global
  route: the leaves it made late or early by delay buffers and sizes are the
  extremes after it. Its balance and its slew bound need the global route's
  wires, which means a global route inside the tree stage before the delay
  buffers are placed, or delay buffers sized to the leaf they drive.
* Splitting a net whose driver sits behind a delay buffer hangs the copy on
  the delay buffer's net. A split must copy the delay buffer too, or come
  before the delay buffers.
* The second session's fresh global route must start from the first
  session's guides, or the repair must run on the first session's routes.
