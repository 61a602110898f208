=======================================
r12: a shorter and better balanced tree
=======================================

Trials of the clock tree stage on r11's stitched database (commit 0cba81c),
run in a copy of the checkout at 3 threads, against the plan's targets of
300 ps insertion and 30 ps skew at SS. The last one was taken through the
route, the ECO and sign-off, and its change went into the flow at commit
58f0909. Release 1.0 is this run. The figures at the clock stage are on placement
parasitics, so they are lower than the routed ones (r11: 44.8 ps of skew at
this stage, 64.6 ps routed). The change of the last trial is
``r12/clock-tree.patch``, which applies to the flow of 0cba81c and is the
change of commit 58f0909.

Cause
=====

Before balancing, the latest leaf of r11 (``clkbuf_leaf_8_u_input.skid_clk``,
an input-stream leaf at the north edge) sat at 328.6 ps behind eight stages:

* the trunk buffer at the west pin (20.6 ps) and 113 um of wire to the root
  (24 ps), the root BUFx24 (34.5 ps)
* ``clkbuf_1_1_0_clk``, a BUFx24 driving 12 buffers over 198 um of wire
  (29.6 ps of cell and 30 ps of wire to its far load)
* one of those buffers, which the tree builder puts over each group of four
  clock gates within 168 um (36.3 ps)
* the ICGx1 gate (33.1 ps) and three BUFx24 levels below it

35 leaves lay within 15 ps of the latest and 361 within 30 ps, so balancing
can't bring the tree under 300 ps. After balancing, the spread is that between
leaf means (41.6 ps), not inside the leaves (median 0.8 ps, at most 14 ps).
The balancing buffer is a BUFx4 counted as 26 ps, but one adds 27.3 to 31.7 ps
ahead of a BUFx24 leaf and a second about 24 ps, and balancing only adds, so an
overshoot stays. The latest leaf after balancing, ``u_input.head_clk``, got
one buffer of 33.8 ps and ended 17.5 ps over the target.

Trials
======

* Attempt 1, balancing precision: each leaf is aligned on the midpoint of its
  registers, with a chain of BUFx4 and one LVT trim buffer (BUFx2 to BUFx6f,
  16.8 to 24.5 ps, measured ahead of a BUFx24 leaf), and every round rebuilds
  a chain that is more than 3 ps off, in either direction. It did not settle,
  because the wanted delay was carried from round to round and drifted from
  the chain in place.
* Attempt 2, a shorter gate tree, on top of attempt 1: the tree builder
  groups clock gates by eight within 60 um (``-macro_clustering_size 8
  -macro_clustering_max_diameter 60``), and a gate whose tree is one buffer
  driving four or fewer is sized to ICGx4 and drives them itself (55 gates).
  The latest leaf before balancing fell from 328.6 to 303.7 ps.
* Attempt 2 with the drift fixed: the wanted delay is taken from the chain in
  place. 43 leaves still flip between two chains on alternate rounds.

.. list-table:: Clock stage, SS and FF, placement parasitics
   :header-rows: 1

   * - figure
     - r11
     - attempt 1
     - attempt 2
     - attempt 2, fixed
   * - SS insertion (mean), ps
     - 302.4 to 347.3 (327.2)
     - 302.8 to 340.5 (325.9)
     - 276.2 to 317.2 (302.0)
     - 284.1 to 313.5 (301.7)
   * - SS skew, ps
     - 44.8
     - 37.7
     - 41.0
     - 29.4
   * - FF skew, ps
     - 42.5
     - 39.3
     - 33.6
     - 22.3
   * - delay buffers
     - 1,470
     - 1,621
     - 1,160
     - 1,142
   * - hold buffers
     - 1,998
     - 2,064
     - 1,610
     - 1,560
   * - stage timing, setup and hold WNS, ps
     - +15.9, +7.7
     - +10.4, +7.9
     - +28.7, +8.0
     - +11.4, +8.0

After global route the fixed attempt read setup +7.3 ps and hold +7.7 ps with
no overflow (r11: +5.6 and +6.9 ps), with 478 cells added by the repair
(r11: 631).

The fixed attempt was then routed (12 threads, 2,663 s, eight passes down to
no violation). ``scripts/clock_report.tcl`` on both routed databases, before
the ECO::

    r11      clk  flops  10060  286.2  316.4  350.9  64.7
    attempt  clk  flops  10060  263.8  288.6  306.6  42.8

.. list-table:: Detailed route, before the ECO
   :header-rows: 1

   * - figure
     - r11
     - attempt 2, fixed
   * - ``clk`` at the flops, SS, min to max (mean)
     - 286.2 to 350.9 ps (316.4)
     - 263.8 to 306.6 ps (288.6)
   * - spread at the flops, SS
     - 64.7 ps
     - 42.8 ps
   * - SRAM clock pins, SS
     - 214.1 to 252.2 ps
     - 203.2 to 246.9 ps
   * - setup WNS at SS, flow extraction
     - +27.2 ps
     - +38.2 ps
   * - hold WNS at FF, flow extraction
     - -5.3 ps
     - +0.7 ps

The tree is 44 ps shorter at its latest register and 22 ps tighter, but still
misses both targets after routing, by 6.6 ps of insertion and 12.8 ps of
skew. Routing added 13.4 ps to the spread, against 19.9 ps in r11.

ECO and sign-off
================

The ECO buffered three clock leaves over 55 ps (one more than r11's, a single
register of ``u_search.u_ctrl.reference_row_clk``), added 4 hold buffers where
r11 needed 13, and rerouted 14 nets. Its first pass ended with 2,131 markers
and its DRC-mode passes with none, and it did not meet DRT-1231 this time::

    timing eco: setup WNS 38.1 ps TNS 0.0 ps at SS, hold WNS 3.7 ps TNS 0.0 ps at FF

``make signoff RECORD=1`` at commit 58f0909 ended with SIGNOFF OPEN (27
passed, open: mutants). Of the project's checks, the scan shift check failed
to compile, because its testbench models had no ICGx4 clock gate, and the
bad-input group on the final database failed with it on its clean case. With
the model added (commit f27ae86) both passed. The clock report still misses::

    clk      flops             10060    263.8    288.6    312.5     48.7
    CLOCK REPORT MISS: 2 targets missed at SS

The latest register moved from 306.6 ps before the ECO to 312.5 ps. The
ECO's three clock buffers are its only change to the tree, but which of them
moved it was not traced. ``signoff run --release`` from a clean
clone of f27ae86, on this build, ended with SIGNOFF FAIL on mutants alone.
Excerpts of the reports are in ``r12/``.

.. list-table:: Sign-off, r11 against r12
   :header-rows: 1

   * - figure
     - r11
     - r12
   * - ``clk`` at the flops, SS, min to max (mean)
     - 287.1 to 351.7 ps (317.3)
     - 263.8 to 312.5 ps (288.6)
   * - spread at the flops, SS
     - 64.6 ps
     - 48.7 ps
   * - setup at SS
     - +27.9 ps
     - +38.1 ps
   * - hold at FF
     - +2.6 ps
     - +3.7 ps
   * - worst register clock slew at TT
     - 50.4 ps
     - 50.6 ps
   * - placed cells, cell area
     - 51,472, 8,144.6 um2
     - 50,516, 8,074.7 um2
   * - power, sustained workload
     - 65.47 mW (clock network 10.14 mW)
     - 64.94 mW (clock network 9.70 mW)
   * - static IR drop, VDD and VSS
     - 1.59%, 1.80%
     - 2.01%, 1.80%
   * - port registers from the mean clock arrival, SS
     - 22.1 ps
     - 21.2 ps

The drop on VDD rose to 2.01%, worst at a dummy load of the clock tree
(``clkload4``, at 162.5, 67.2 um). The cause was not traced. It is within the
3% limit but leaves less of the 3% to the chip's grid.

Not checked: the clock tree and global route stages of r12 ran at 3 threads,
not at the pinned 8. At 3 threads the clock stage of r11 gave a report equal to the one
at 8, but no rebuild of r12 at the pinned counts has been run. Attempt 1 with
the drift fixed was not run.
