=====================================================================
r17: the three releases from an empty build, and trials on 1.2's tree
=====================================================================

The three releases from an empty build
======================================

``make signoff RECORD=1`` ran from an empty build in a clean clone of commit
4af1b94 with the lock beside it, on a 15-core machine at the pinned thread
counts (route and ECO 12 threads, other stages 8). The three sign-offs and
the project's checks of each ran in the run, as the make target lays them
out: 1.0 and then 1.1 are built one after the other; then 1.0's and 1.1's
sign-offs run one after the other in one lane, their project checks in a
second, and 1.2's build and sign-off in a third; 1.2's checks follow. Two
of this record's trials ran beside it at 3 threads (the split at 45 ps and
the clustering trial with the split); the others ran beside the earlier
start. An earlier start
of the same run at commit 2549a0e, whose stages are those of 4af1b94, was cut
off in 1.1's ECO stage when its machine was replaced, and is not counted
here.

.. list-table:: Times from the empty build (run r17, 15 cores, pinned thread counts)
   :header-rows: 1

   * - step
     - time
     - at
   * - 1.0 up to its views (place 6 min, tree 8, global route 5, route 49, ECO 31)
     - 1 h 45 min
     - 1 h 45 min
   * - 1.1 up to its views (ECO 24 min)
     - 30 min
     - 2 h 15 min
   * - sign-off of 1.0, then of 1.1 (beside the project's checks of both)
     - 24 min and 26 min
     - 3 h 5 min
   * - 1.2 up to its views (tree 5 min, global route 6, route 90, ECO 64)
     - 2 h 50 min
     - 5 h 5 min
   * - sign-off of 1.2
     - 24 min
     - 5 h 29 min
   * - the project's checks of 1.2, after the lanes
     - 6 min
     - 5 h 35 min

The whole run took 5 h 35 min on 15 cores, over the four hours it should take. The
lane of 1.2 starts only when 1.1's views are written, and its route (90 min)
and ECO (64 min) take longer than 1.0's (49 and 31 min); from there to the end
1.2 alone sets the time.

The three sign-offs printed::

    SIGNOFF OPEN crabapple_psm (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF OPEN crabapple_psm_edge_flag (not signed off): 28 passed; open: mutants, goals; not applicable: antenna, levels, faults, record
    SIGNOFF OPEN crabapple_psm_low_power (not signed off): 27 passed; open: mutants, slack, clocks; not applicable: antenna, levels, faults, record

Each ``--record`` renewed its release's row of ``runs/signoff.csv``, and the
file came out byte for byte as committed: every recorded figure of 1.0
(r13), 1.1 (r14) and 1.2 (r16) was made again, among them setup at SS
+38.1, +6.6 and +7.7 ps, hold at FF +3.7, +3.7 and -24.6 ps, and
``power_mw`` 64.944, 64.967 and 59.101. What is open in each verdict is a
row of ``signoff/pending``; 1.2's fails on hold at FF and TT (437 and 66
endpoints) and on clock slew at TT (63.2 ps on 3 pins), as in r16. The 1.2
stages printed r16's lines along the way (tree stage 243.2 to 301.0 ps with
1,147 hold buffers, 478 at global route, 26 clock slew buffers and 426 hold
buffers in the ECO, whose first route pass met 1,470 markers).

The make target ended with ``26 passed, 4 failed``. The four misses are the
project's clock report of each release (1.2: 216.4 to 304.7 ps at the
flops, skew 88.4 ps) and 1.2's hold buffer count (2,051 against 1,000), each
listed in ``signoff/pending``. Every other check passed: scan shift, Vt mix,
floorplan rules, register-file ports and the views checks of each release,
reset and utilization of 1.0 and 1.1 (whose RTL and netlist 1.2 keeps), the
fault checks of 1.0 and the ECO marker check of 1.2.

Where release 1.2's clock spread comes from
===========================================

``scripts/clock_stages.tcl`` follows each register clock pin of ``clk`` up to
the port and writes the arrival and slew at every clock cell's input;
``scripts/clock_stages.py`` sums the chains up by stage. On r16's final
database of 1.2 at SS, with its own extraction (``runs/r17/clock_stages_r16_SS.txt``)::

    ps at the flops                                pins     min      5%  median     95%     max
    arrival at the flops                          10070   216.4   229.7   246.3   278.8   304.7
    upper tree: arrival at the first cell below   10070   163.6   169.9   179.3   190.4   208.1
    from there to the leaf buffer's input         10070    17.6    20.8    31.4    61.8    78.1
    leaf stage: leaf buffer's input to the flop   10070    17.5    27.6    34.9    41.8    75.0

        900   263.8  276.3  291.7  slew buffer > gate > leaf
        158   253.9  283.9  304.7  gate > leaf > slew buffer

Three causes stand out:

* The ECO's clock slew buffers. 1,062 registers sit behind one of them, and
  they are the latest: a buffer ahead of a gate puts its 900 registers at 264
  to 292 ps, against a median of 246 ps, and a buffer after a leaf puts 158 at
  254 to 305 ps. The other 9,008 flops span 216.4 to 283.6 ps.
* The gate stage. A gate that drives one leaf is an ICGx1, and leaf balancing
  makes a late leaf's buffer stronger, which loads that ICGx1 more: from the
  gate's input to the leaf's input an ICGx1 takes 18.8 ps ahead of a BUFx4
  and 41.3 ps (up to 57.4) ahead of a BUFx10 SLVT. Leaf balancing at r16's
  tree stage stopped with leaves up to 300.4 ps, and the second trial below
  took them to 287.1 ps by sizing such gates up.
* The upper tree reaches the first cells below it from 163.6 to 208.1 ps, 20 ps
  between its 5% and 95% points, and the last level's nets are long: on the
  extraction of r16's route, gate clock pins on six of them read 64 to 107 ps
  of slew at SS.

The ECO's clock slew repair, tried both ways
============================================

``flow/lib/clock_split.tcl`` holds a second repair of clock pin slew, which no
stage uses yet. Where ``repair_clock_sink_slew`` (the ECO library) puts a
buffer ahead of the sinks over the bound, this one cuts the net in two along
its longer side and gives the far half to a copy of the driver, fed from the
same net, so that those sinks stay at the same depth of the tree.
``scripts/clock_split_trial.tcl`` runs either repair on 1.2's routed database
of r16 with that route's extraction, as the ECO stage of 1.2 does, at a bound
of 55 ps at SS, and stops before the timing repair and the route. The changed
nets get placement estimates::

    BUILD_DIR=build/low_power SPEF=build/low_power/eco/named.spef LIMIT=55 MODE=split \
      openroad -no_init -exit scripts/clock_split_trial.tcl

.. list-table:: On r16's route of 1.2, before any timing repair
   :header-rows: 1

   * - figure
     - routed, as extracted
     - ECO's buffers (r16's repair)
     - split drivers
   * - cells added
     - none
     - 26 BUFx12 SLVT (the 26 of r16's ECO)
     - 31 copies of their driver (26, then 5 in a second pass)
   * - nets changed
     - none
     - 52
     - 80
   * - ``clk`` at SS
     - 216.1 to 280.1 ps, skew 64.0 ps
     - 216.1 to 310.4 ps, skew 94.3 ps
     - 215.8 to 280.1 ps, skew 64.3 ps
   * - ``clk`` at FF
     - 147.0 to 195.0 ps, skew 48.0 ps
     - 147.0 to 213.5 ps, skew 66.6 ps
     - 145.2 to 191.1 ps, skew 45.9 ps
   * - hold at FF, before its repair
     - -12.7 ps, TNS -497.5 ps
     - -19.0 ps, TNS -1,250.7 ps
     - -13.5 ps, TNS -372.2 ps
   * - setup at SS
     - +26.8 ps
     - +18.3 ps
     - +26.0 ps
   * - worst register clock pin at SS
     - over 55 ps on 26 nets
     - 54.3 ps
     - 54.4 ps

The split meets the same bound and leaves the tree's spread as it was, where
the buffers add 30 ps to it and two and a half times the hold to repair. The
bound itself is too loose for sign-off's extraction: the pin that sign-off
read at 63.2 ps at TT (``u_search.u_rf.g_entry[3].entry_q[123]``) reads
65.4 ps at SS and 63.7 ps at FF there, so its slew comes from the wire, and the
ECO's extraction had put it under 55 ps. Neither repair was routed in this
run.

The same split at a bound of 45 ps, run on the from-empty run's route of 1.2
(above), which equals r16's in its timing and clock figures as extracted,
copied 105 drivers, then 19, then 2 (126 cells, 325 nets changed), and
gave::

    timing after clock slew repair (split): setup WNS 37.1 ps TNS 0.0 ps at SS, hold WNS -14.5 ps TNS -546.4 ps at FF
    clock clk at SS: 10070 registers, insertion 214.2 to 289.9 ps (mean 243.6), skew 75.7 ps
    clock clk at FF: 10070 registers, insertion 142.4 to 194.0 ps (mean 165.5), skew 51.7 ps
    register clock pins over 45 ps at SS: 0, worst 45.0 ps at u_search.u_rf.g_entry[3].entry_q[76]$_DFF_P_/CLK

At the tighter bound the split halves arrive early and the spread widens by
11 ps, so a split there wants the leaves balanced again after it.

Tree stage trials
=================

Each trial runs the tree stage of 1.2, and most also its global route stage,
in a scratch build at 3 threads from r16's database of 1.1 (the last from the
from-empty run's, whose sign-off figures equal r16's), with a patch committed beside
this record. The stages' results at 3 threads equal those of
r16's tree stage wherever the patch changes nothing, as the figures ahead of
the hold repair show.

``runs/r17/hold_delay_cells_trial.patch`` frees the kit's hold delay cells
(``HB1xp67`` to ``HB4xp67``, barred with every ``xp`` cell) for the hold repair
of the tree and global route stages::

    r16:   hold repair: 1147 buffers
           [INFO RSZ-0032] Inserted 478 hold buffers.        (global route stage)
    trial: hold repair: 604 buffers
           timing cts: setup WNS 11.2 ps TNS 0.0 ps at SS, hold WNS 2.6 ps TNS 0.0 ps at FF
           [INFO RSZ-0032] Inserted 207 hold buffers.        (global route stage)
           timing grt: setup WNS -3.4 ps TNS -5.0 ps at SS, hold WNS 2.7 ps TNS 0.0 ps at FF

So 811 hold buffers at the end of the global route stage, against 1,625 in
r16, with the same clock figures and setup; the ECO stage added 426 more in
r16. Cell area at the tree stage is 7,541 um2 against 7,563.

``runs/r17/gate_sizing_trial.patch`` adds to leaf balancing: a late leaf that
is already at the top of its ladder gets an ICGx4 in place of its ICGx1 gate
(with the delay cells of the first trial). Leaves then ended from 226.1 to
287.1 ps in place of 300.4, but 8 of the 20 gates so sized were 1.1's own
cells with no room beside them and took their size back, since 1.1's cells
may not move, and the flops came out at 243.1 to 302.1 ps (skew 59.0 ps,
against 57.8 in r16). A first try without that check left eight overlaps, and
the stage stopped at its placement check.

``runs/r17/grt_split_trial.patch`` keeps the delay cells of the first trial
and puts the split repair of ``flow/lib/clock_split.tcl`` in place of the
global route stage's stronger clock drivers, at the same 45 ps on placement
wires, from the tree stage of the first trial. The clock figures below are
``scripts/clock_report.tcl`` on each global route database with placement
estimates::

    r16's sizing (first trial's database):  clk flops 231.3 to 301.4 ps (mean 258.0), spread 70.0 ps
                                            [INFO RSZ-0032] Inserted 207 hold buffers.
                                            timing grt: setup WNS -3.4 ps TNS -5.0 ps at SS, hold WNS 2.7 ps TNS 0.0 ps at FF
    split:                                  clock split: 247 drivers copied, then 15, then 2
                                            clk flops 234.9 to 302.3 ps (mean 257.6), spread 67.3 ps
                                            timing after global route: setup WNS -14.9 ps TNS -49.8 ps at SS, hold WNS -7.6 ps TNS -134.0 ps at FF
                                            [INFO RSZ-0032] Inserted 97 hold buffers.
                                            timing grt: setup WNS -3.8 ps TNS -6.5 ps at SS, hold WNS 3.0 ps TNS 0.0 ps at FF

With the split the global route stage repairs 98 hold endpoints in place of
245 (458 in r16, without the delay cells), and the tree and global route
stages together put in 701 hold buffers.
The spread at SS stays about 70 ps either way, since a split half is faster
than the whole net was and nothing balances the leaves after it. The 264
copies are the size of their drivers, so they cost clock power that was not
measured here. Neither database was routed.

``runs/r17/grt_split_balance_trial.patch`` adds leaf balancing after the
split, as at the tree stage, and one more split pass. The latest leaves did
not move, and the balancing weakened early leaves that the next pass then
split again::

    leaf sizing clk round 0: 746 leaves from 235.3 to 301.7 ps, median 255.9, 295 resized
    leaf sizing clk round 7: 746 leaves from 237.2 to 301.7 ps, median 256.4, 8 resized
    clock split: 87 drivers copied
    clock clk at SS: 10070 registers, insertion 228.3 to 302.3 ps (mean 258.1), skew 73.9 ps
    clock clk at FF: 10070 registers, insertion 155.1 to 196.7 ps (mean 173.4), skew 41.6 ps

That trial was stopped after its global route, before its repair.

``runs/r17/tree_clustering_trial.patch`` keeps the delay cells and lets the
tree builder cluster the upper tree's sinks (the gates, branch buffers and
SRAM clock pins) in groups of at most 8 within 40 um before it builds its
H-tree. On the tree stage's database, with placement estimates
(``scripts/clock_stages.tcl`` and ``.py``, and the slew at the input of each of
the 301 cells below the upper tree)::

                         flops at SS                         gate and branch inputs       hold buffers
    first trial:         243.2 to 301.0 ps (skew 57.8 ps)    slew up to 150.6 ps, 39 over 60 ps    604
    clustering:          236.4 to 297.2 ps (skew 60.7 ps)    slew up to 74.7 ps, 5 over 60 ps      559

The upper tree still has 49 buffers and four levels, and reaches the cells
below it over a wider spread (170.5 to 201.9 ps between its 5% and 95%
points, against 180.6 to 197.8).

``runs/r17/tree_clustering_grt_split_trial.patch`` joins the clustering trial
above with the split at global route. Its first run was cut off with the
machine; it ran again, at 3 threads from the from-empty run's database of 1.1
(above), whose tree stage gave the clustering trial's figures again. On the
global route database, with placement estimates (the last two lines by
``scripts/clock_report.tcl``)::

    clock split: 237 drivers copied, then 13, then 2
    timing after global route: setup WNS -22.4 ps TNS -74.7 ps at SS, hold WNS -13.6 ps TNS -311.5 ps at FF
    [INFO RSZ-0032] Inserted 132 hold buffers.
    timing grt: setup WNS -6.1 ps TNS -6.1 ps at SS, hold WNS 3.0 ps TNS 0.0 ps at FF
    clk      flops             10070    227.0    254.6    299.4     72.4
    clk      SRAM clock pins       7    182.9    199.1    207.7     24.8

The tree and global route stages put in 691 hold buffers (559 and 132),
against 701 for the split without clustering and 1,625 in r16. The spread
at global route is 72.4 ps against 67.3 without clustering: the shorter
upper-tree nets did not narrow it, since the split halves and the leaves
are not balanced after the split.

What the trials point to
========================

* The ECO's clock slew repair should split nets, not buffer part of them,
  and its bound should leave room for sign-off's extraction of wire-bound
  slews (about 10 ps more than the ECO's own at SS on the worst pin).
* The hold repair of 1.2 should use the kit's delay cells, which halve the
  hold buffers at the tree and global route stages with the same timing.
* The spread is set at its late end by gates and upper tree nets, which leaf
  sizing cannot reach: the gate stage of a small gate behind a strong leaf,
  and the last level of the upper tree, whose nets reach gate clock pins at up
  to 107 ps of slew. Sizing gates up is bounded by the room beside 1.1's held
  gates; the upper tree's last level needs shorter nets from the tree builder.

None of these was routed, and none is in release 1.2.
