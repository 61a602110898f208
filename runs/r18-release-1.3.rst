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

Three versions of the tree and global route stages ran on release 1.1's
rebuilt final database, each by make (8 threads), the last at commit bb599a6,
which is the one committed. Its tree stage (769 s)::

    clock gates: 242 clones, 19 held gates smaller than ICGx4_ASAP7_75t_L
    clock balance clk: 148 leaves more than 8.0 ps early get 159 delay buffers (BUFx4_ASAP7_75t_L)
    clock rule clock_tree: 1149 nets
    [INFO RSZ-0046] Found 645 endpoints with hold violations.
    hold repair: 390 buffers
    timing cts: setup WNS 26.9 ps TNS 0.0 ps at SS, hold WNS 3.0 ps TNS 0.0 ps at FF
    clock clk at SS: 10070 registers, insertion 247.8 to 284.0 ps (mean 264.8), skew 36.1 ps
    clock clk at FF: 10070 registers, insertion 168.5 to 196.9 ps (mean 181.7), skew 28.3 ps

The slew bound split 91 nets. Its global route stage (600 s)::

    clock clk at SS: 10070 registers, insertion 263.1 to 298.3 ps (mean 280.2), skew 35.2 ps   (after the global route)
    clock clk at SS: 10070 registers, insertion 258.1 to 302.4 ps (mean 280.9), skew 44.4 ps   (after the split passes)
    clock clk at SS: 10070 registers, insertion 258.5 to 304.3 ps (mean 281.3), skew 45.8 ps   (after the balance)
    clock slew after balance on global-route wires: worst 74.9 ps at SS, 88 pins over 45 ps
    [INFO RSZ-0032] Inserted 61 hold buffers.
    timing grt: setup WNS 12.9 ps TNS 0.0 ps at SS, hold WNS 3.0 ps TNS 0.0 ps at FF
    clock clk at SS: 10070 registers, insertion 260.0 to 303.8 ps (mean 282.7), skew 43.8 ps

``make balanced-estimates`` on that database gives the figures of the
specification's estimate table for release 1.3: 258.7 to 302.1 ps at the
flops at SS (spread 43.5 ps), SRAM clock pins 214.2 to 229.0 ps, register
clock pin slew 56.3 ps at SS and 53.0 ps at TT at worst (none over 60 ps,
39 over 45 ps at SS, and at every pin the TT slew at most 0.954 of the SS
slew), 10 hold endpoints at FF under 3 ps of slack and none under 0 (none at
TT), 451 hold buffers, and 5.83 mW of clock network power at TT with the
default activity (74.29 mW in all).

.. list-table:: The three versions on release 1.1's placement (SS; the last columns on global-route wires)
   :header-rows: 1
   :widths: 34 14 14 14 12 12

   * - version (commit)
     - tree stage skew
     - after the global route
     - at the stage's end
     - hold buffers
     - clock pins over 45 ps
   * - 1: two BUFx2 delay passes, global route stage sizes only (63a4557)
     - 32.8 ps
     - 50.3 ps
     - 49.8 ps (263.3 to 313.1)
     - 436
     - 363
   * - 2: as 1, with its balance's levers on delay buffers and SLVT gates,
       and splits in passes at the global route stage (run from the working
       tree between the two commits, not committed as such)
     - 28.4 ps
     - 56.3 ps
     - 52.9 ps (271.4 to 324.3)
     - 480
     - 62
   * - 3: delay buffers after the splits, one pass of BUFx4, no split behind
       a delay buffer (bb599a6)
     - 36.1 ps
     - 35.2 ps
     - 43.8 ps (260.0 to 303.8)
     - 451
     - 88

In versions 1 and 2 the latest leaves on global-route wires were BUFx24 SLVT
leaves behind a BUFx2 delay buffer, some of them copies that a split had hung
on the delay buffer's net after the delay was placed, 24 ps after the
target; the earliest were leaves at the bottom of their ladder behind SLVT
gate copies, up to 21.5 ps before it. Those leaves were early on placement
wires, where they took their delay buffers. Version 3 places the delay
buffers last, as BUFx4, and spreads 35.2 ps on global-route wires straight
after the global route; the stage's own splits and balance then take it to
44 to 46 ps.

One more trial on version 3's tree stage database, with the global route
stage's bound applied to register clock pins alone (the pins that sign-off
judges) rather than to every clock pin, ended at 41.5 ps (261.1 to 302.6 ps)
with 150 clock pins over 45 ps. It is not committed.

Global route: where the plan stops
==================================

The start conditions of the plan are not met, so the detailed route was not
started: the spread on global-route wires (43.5 to 43.8 ps) leaves no room
under release 1.1's 48.8 ps for the route, which took release 1.0's tree from
37.9 ps on global-route wires (a test of this session on 1.0's tree stage
database) to 48.7 ps on its final extraction; the latest flop is at 302 to
304 ps; and by the ratio of release 1.0's estimate (9.68 mW clock, 77.50 mW
in all) to its sign-off (9.70 and 64.9 mW) the clock network would draw about
5.8 mW and the block about 62.2 mW, over the goals of 5.5 and 61.5. What this
points to:

* The global route stage's splits and balance widen the spread that the
  global route gives (35.2 ps to 43.8 ps in version 3). Its bound should
  hold the register clock pins, which sign-off judges, and leave alone nets
  whose pins are only clock cells; the trial above points that way.
* The tree stage balances on placement wires that do not predict the global
  route. Its delay buffers and leaf sizes need the global route's wires, which
  means a global route inside the tree stage before the delay buffers are
  placed.
* The second session's fresh global route moves the spread by up to 3 ps
  from what the balance saw. It should start from the first session's guides.
* The clock network is larger than release 1.2's: 1,149 clock nets against
  about 850, 159 delay buffers, 91 splits and 242 gate copies, every gate an
  ICGx4. The power goals need that count down, most likely fewer delay
  buffers once the balance sees the right wires.

Route and ECO times
===================

The issue behind this release asks why release 1.2's route took 90 min and
its ECO 64 min in run r17, against 49 and 31 min for release 1.0. The logs
of r17 were not kept: this machine's build folder was empty at the start of
the session, so the cause could not be read from them, and it is not known.
What the session's own rebuild of release 1.0 shows (12 threads, beside
the trials above at 3 to 6 threads)::

    iteration   markers after it   elapsed
    0           20,147             12 min 32 s
    1            3,601             19 min 34 s
    2            3,108             10 min 20 s
    3              118              5 min 40 s
    4                4              1 min 20 s
    detailed route                 50 min 4 s  (stage 53 min)
    ECO stage                      38 min      (first pass 2,131 markers)
    1.1's ECO stage                33 min      (first pass 1,078 markers)

Run r16 recorded 22,452 markers after the first iteration of 1.2's route and
3,675 after the second, close to 1.0's 20,147 and 3,601, so the number of
markers does not explain the longer route. Both trees put a non-default rule
on their clock nets: 708 nets in 1.0 (the tree builder's default) and 1,312
in 1.3's tree stage, every clock net. In r17 the route of 1.2 also ran beside
the sign-offs of 1.0 and 1.1 (4 jobs each) and the project's checks for its
first 40 min or so, so part of its time may be the shared machine; that was
not measured either. 1.3's route, when it runs, is to be read the same way,
iteration by iteration.

What failed or went unchecked
=============================

* Release 1.3 was not routed, so none of its sign-off checks ran, the hold
  delay cells were not routed, and neither DRC nor LVS has read them. Its
  row of ``runs/signoff.csv``, its committed Liberty and its release run do
  not exist yet, and ``make signoff`` was not run in this session.
* The review finding R13-4 asks for the flow's slew set against sign-off's
  pin by pin on a route; that waits for the route.
* ``scripts/clock_snapshot.tcl`` was seen to fail once on a bad input: a
  snapshot of release 1.0's tree stage database with one buffer's size
  changed by hand printed the two lines that differ and
  ``CLOCK SNAPSHOT FAIL: 2 lines differ`` (exit 1); the same database against
  its own snapshot passed. It is not in ``tests/checks``, and it has not run
  on a database of 1.3 after the global route stage, since none was routed.
* ``scripts/hold_classes.tcl`` first read slack in the wrong unit
  (-1.5e11 for -0.1 ps) and a margin of 3e-12 ps; the figures above are from
  the mended script. Its classes follow hold buffers through buffers to the
  first pin that is not a buffer's, and the input stream is the registers
  that an input port reaches through buffers alone.
* The trials on release 1.0's placement and the scratch trials beside the
  stages are not rebuilt by any make target; their figures stand as read
  from their logs.
* The cause of release 1.2's route and ECO times (r17) was not found, since
  r17's logs were gone.
