==========================================
r19: release 1.3, first routed attempt
==========================================

Run r19 changes one thing in release 1.3's chain, the pins that the global
route stage bounds, and takes the chain through the route, ECO, final and
views stages to sign-off for the first time. It ran by make at 8 threads
(12 for the route and ECO) on release 1.1's database that r18 rebuilt, which
this session found in its build folder with every stage's inputs unchanged.

Why the global route stage changed
==================================

Run r18 found that the global route stage's splits and balance widened the
spread that the global route gives (35.2 ps straight after it, 43.8 ps at the
stage's end), and its trial with the bound on register clock pins alone
ended at 41.5 ps. Before taking that trial up, the session measured how well
global-route wires predict the route's slew at the register clock pins, on
release 1.0's tree, the one tree here with both a global route and a final
extraction: ``runs/r19/grt_slew.tcl`` routed 1.0's tree stage database
globally with the global route stage's settings and read every register
clock pin at SS, ``scripts/clock_pin_slew.tcl`` read the same pins on 1.0's
final database and SPEF, and ``runs/r19/slew_ratio.py`` set them side by
side (neither script is run by make)::

    10125 pins in both tables; global route worst 74.6 ps, final worst 52.1 ps
    over 35 ps on global-route wires: 450 pins, final/global route at most 1.049, 99th percentile 1.039, final at most 52.1 ps
    over 45 ps on global-route wires: 134 pins, final/global route at most 1.013, 99th percentile 1.000, final at most 52.1 ps
    over 55 ps on global-route wires: 37 pins, final/global route at most 0.854, 99th percentile 0.854, final at most 50.5 ps

So a register clock pin bounded at 45 ps on global-route wires is expected
at about 46 ps or less on the route's extraction, inside the ECO stage's
50 ps check. Pins of clock gates and tree buffers are not register clock
pins, and sign-off does not bound them; bounding them at the global route
stage split nets whose copies loaded the gate or buffer above, which made
every leaf below it later. The stage now bounds the register clock pins only
(``bound_clock_slew`` and ``clock_slew_over`` take the sinks to judge,
``flow/lib/clock_balance.tcl``). The tree stage is unchanged.

The tree and global route stages
================================

Commit dcda872 changed a comment in the tree stage script and f06337c the
library that it sources, so make ran both stages again. The tree stage gave
r18's figures line for line (731 s): 247.8 to 284.0 ps at the flops at SS,
skew 36.1 ps, 159 delay buffers, 390 hold buffers. The global route stage
(about 10 min) made r18's trial again to the picosecond::

    clock clk at SS: 10070 registers, insertion 263.1 to 298.3 ps (mean 280.2), skew 35.2 ps   (after the global route)
    clock slew on global-route wires: register clock pins worst 77.1 ps at SS, 594 over 45 ps; all clock sink pins worst 77.1 ps, 663 over 45 ps
    clock clk at SS: 10070 registers, insertion 262.1 to 305.3 ps (mean 280.7), skew 43.1 ps   (after the split passes)
    clock clk at SS: 10070 registers, insertion 262.1 to 305.3 ps (mean 280.9), skew 43.2 ps   (after the balance)
    clock slew after balance on global-route wires: register clock pins worst 51.2 ps at SS, 25 over 45 ps; all clock sink pins worst 74.9 ps, 150 over 45 ps
    repair after global route: 50 cells added
    clock clk at SS: 10070 registers, insertion 261.1 to 302.6 ps (mean 280.2), skew 41.5 ps   (after the repair)

The balance rounds changed 115, 59, 42, 36, 33 and 29 cells and left the
leaves at 263.5 to 303.4 ps in every round: the extremes do not move, since
the earliest leaves are at the bottom of their ladders with no delay buffer
allowed at this stage and the latest at the top of theirs. Three leaf nets
stayed over 45 ps (49.4 to 51.2 ps) because their drivers sit behind delay
buffers, which the stage does not split.

``make balanced-estimates`` on that database, the table of the
specification's section Estimates before the first routed run::

    clk      flops             10070    259.4    278.6    301.2     41.7
    clk      SRAM clock pins       7    212.3    220.1    227.1     14.8
    clock pin slew at SS: 10136 pins, worst 53.6 ps at u_input.head_data_q[246]$_DFF_P_/CLK, 0 over 60.0 ps
    clock pin slew at TT: 10136 pins, worst 51.2 ps at u_input.head_data_q[246]$_DFF_P_/CLK, 0 over 60.0 ps

Hold had no endpoint under 0 at FF (worst +2.1 ps) or at TT (worst
+7.7 ps); ``scripts/hold_classes.tcl`` put the 423 hold buffers at 42 on the
input stream, none on SRAM inputs, 100 on shift hops across leaves and 281 on
other paths; the clock network drew 5.53 mW of 73.98 mW at TT with the
default activity (``scripts/power_estimate.tcl``).
Eight register clock pins read over 50 ps at SS, seven of them on one input
stream leaf (``u_input.head_data_q``) behind a delay buffer. The plan's start
conditions for the route were judged met for hold, clock slew and the hold
buffers, with the skew, the latest flop and power left as listed gaps.

Route
=====

The route stage (the shared ``flow/crabapple_psm/route.tcl``, 12 threads,
nothing else running beside it but a few one-thread queries) took 97 min, of
which the detailed route 94 min::

    iteration   markers after it   elapsed     release 1.0 in r18
    0           22,805             21 min 53 s  20,147   12 min 32 s
    1            3,980             35 min 52 s   3,601   19 min 34 s
    2            3,348             21 min 26 s   3,108   10 min 20 s
    3              120             12 min 42 s     118    5 min 40 s
    4                0              2 min 15 s       4    1 min 20 s
    detailed route                 94 min 10 s           50 min 4 s

With about as many markers after each iteration as release 1.0, each
iteration took 1.7 to 2.2 times as long, much as release 1.2's route did in
r17 (90 min). One difference between the two databases was counted
(``runs/r19/ndr_count.tcl``, not run by make): release 1.0's global route
database has 708 nets under the tree builder's non-default rules, its upper
tree, and its leaf nets carry none; release 1.3's has all of its 1,198 clock
nets under the rule ``clock_tree`` (double spacing on M4 to M7, each layer's
own spacing on M1 to M3), the leaf nets among them, whose many pins sit in
the densest rows. Release 1.2 puts the same rule on every clock net.

A trial after the release tested it: ``runs/r19/strip_leaf_rule.tcl`` took
the rule off the 587 clock nets whose sinks are all registers (the leaf
nets) in a scratch copy of 1.3's global route database, left it on the other
611, and the same route stage ran on it alone at 12 threads::

    iteration   markers after it   elapsed
    0           21,469             12 min 10 s
    1            3,938             15 min 44 s
    2            3,181              8 min 57 s
    3              119              5 min 1 s
    4                6              1 min 18 s
    5 to 7           0              0 min 50 s
    detailed route                 44 min 5 s

The detailed route took 44 min against 94 min with the rule on the leaf nets
(and 50 min for release 1.0), with about as many markers after each
iteration. The trial was stopped during extraction once the route ended, so
its timing, clock and slew figures were not read, and nothing of it is in
release 1.3: the rule on the leaf nets is the cause of the longer route on
this evidence, but a release without it would need its clock slew and skew
checked on its own route.

ECO
===

The ECO stage (``flow/crabapple_psm/balanced_eco.tcl``, 12 threads) took
72 min. On the route's own extraction the clock reached the flops earlier
and closer together than on global-route wires, and the flavour trim
narrowed it further::

    timing routed: setup WNS 46.8 ps TNS 0.0 ps at SS, hold WNS -0.0 ps TNS -0.0 ps at FF
    clock clk at SS: 10070 registers, insertion 235.6 to 276.3 ps (mean 254.2), skew 40.7 ps
    flavour trim clk SS round 0: 581 leaves from 237.4 to 274.0 ps, target 258.6, 129 swaps
    flavour trim clk SS round 3: 581 leaves from 239.4 to 274.0 ps, target 258.5, 13 swaps
    clock clk at SS: 10070 registers, insertion 238.5 to 276.3 ps (mean 254.6), skew 37.8 ps
    clock clk at FF: 10070 registers, insertion 163.0 to 194.8 ps (mean 176.4), skew 31.8 ps
    timing after flavour trim: setup WNS 43.7 ps TNS 0.0 ps at SS, hold WNS -0.2 ps TNS -0.2 ps at FF
    clock slew on the extracted wires: worst 62.0 ps at SS, 11 pins over 50 ps
    [INFO RSZ-0032] Inserted 17 hold buffers.
    eco: 156 instances new or resized by repair
    eco: 281 nets unrouted around 156 new or resized instances
    timing eco: setup WNS 40.6 ps TNS 0.0 ps at SS, hold WNS 2.3 ps TNS 0.0 ps at FF

The eleven pins over 50 ps (``build/balanced/eco/clock_slew_over.txt``) are
all inputs of leaf and tree buffers: five leaves of two split nets at 61.0 to
62.0 ps, the root buffer ``clkbuf_0_clk`` at 59.3 ps, and four buffers of
one split upper-tree net at 52.1 to 56.9 ps. No register clock pin read over
50 ps there. The 156 changed instances are the 17 hold buffers and 139 clock
cells that the trim swapped between LVT and SLVT. The stage opens the nets of
every changed instance, so the nets of the swapped clock cells were routed
again after the trim that measured them, although an LVT and an SLVT twin
share footprint and pins; the figures after the trim above are from before
that route, and the final database's clock report below is from after it.
The ECO's detailed route::

    pass   markers after it   elapsed
    0      2,378              23 min 1 s
    1      1,240              29 min 6 s
    2         18              11 min 54 s
    3          0               2 min 20 s

The final stage (157 s) added fill only and drew the layout picture
(``doc/images/crabapple_psm_balanced_routed.png``), and the views stage
(173 s) wrote the LEF, the SS and FF Liberty, the netlist, SPEF and SDC, one
OpenROAD session a corner. The LEF equals release 1.0's byte for byte; the
Liberty files are committed as ``views/crabapple_psm_balanced_SS.lib`` and
``_FF.lib``.

Sign-off
========

``make balanced-signoff-run RECORD=1`` on this build (commit f06337c's flow;
the commits after it change checks, records and documents only) printed::

    SIGNOFF FAIL crabapple_psm_balanced (not signed off): 29 passed; failed: mutants; not applicable: antenna, levels, faults, record

It wrote 1.3's row of ``runs/signoff.csv``, committed at d7c5415 with 1.3's
rows of ``signoff/pending``. Its figures:

* ``slack`` passed in both modes at SS, TT and FF: setup +40.6 ps at SS
  (``u_input.sum_shot_q[0]`` to ``u_input.g_luma_rows[0].binned_q[27]``),
  hold +2.2 ps at SS, +6.9 ps at TT and +2.3 ps at FF, the worst on scan
  inputs (``scan_in[14]`` at SS, ``scan_in[23]`` at TT).
* ``clocks`` passed: the worst register clock pin at 44.7 ps at TT
  (``u_search.g_lane[1].u_lane.window_first_q``), none over 60 ps, and the
  port registers of ``clk`` within 18.4 ps of the mean arrival at SS (at most
  47.2 ps), the input stream's ``u_input.head_data_q[246]`` the farthest.
* ``goals`` passed: ``clock_power_mw`` 4.98 (at most 5.5) and ``power_mw``
  60.13 (at most 61.5).
* ``drc`` (66 of 330 windows, as for every release), ``lvs``, ``equiv``,
  ``gatesim``, ``frozen`` against release 1.1, ``rebuilt``, ``lock``, ``ir``
  (1.80%, 12.6 mV) and the rest passed; the 440 hold buffers are all
  HB4xp67 cells, the kit's hold delay cell, and DRC and LVS read them.
* ``mutants`` failed at 25 of 30 (83%, bar 85%), the survivors of release 1.1.

``signoff run signoff/crabapple_psm_balanced.toml --release`` from a clean
clone of d7c5415 with the lock beside it, on the same build (4 jobs, about
25 min), printed::

    SIGNOFF FAIL crabapple_psm_balanced (not signed off): 30 passed; failed: mutants; not applicable: antenna, levels, faults

It passed ``lock``, ``record`` (16 of 16), ``rebuilt``, ``slack``, ``clocks``
and ``goals``. Excerpts of its reports are in ``runs/r19/`` (timing, slew,
IR and summary, ``scripts/signoff_excerpts.py``). Release 1.3 closes at
sign-off the hold and clock slew that release 1.2 failed, at its first routed
attempt.

The project's checks on the final database
==========================================

``balanced-vt-mix`` passed (324 SLVT of 47,232 cells, 0.7%),
``balanced-check-final`` passed every floorplan rule, ``balanced-rf-port-slack``
(worst read port lane 6, +242.8 ps),
``balanced-views-check``, ``balanced-hold-buffers`` (440 of at most 1,000) and
``balanced-clock-frozen`` (the global route, ECO and final databases equal to
the snapshot after the last balance, 1,196 cells and 1,198 nets) passed.
``balanced-scan-check`` failed at first: the scan shift check's Verilator
build found no model for ``ICGx4_ASAP7_75t_SL``, ``ICGx5_ASAP7_75t_L`` and
others, since the bench's clock gate models hold only ICGx1 and ICGx4 LVT.
The check now writes a wrapper around the x1 model for every other clock gate
cell in the netlist (four here), and passed: 24 chains of at most 443 flops
shift with the traced length and parity. With the wrappers it still fails on
a bad input: the project's fault case that moves flop 200 of chain 5 onto
another clock net (``tests/checks/stop_scan_clock.tcl``), applied by hand to
1.3's final database, made it print chain 5 as FAIL (measured -1 of 438) and
``SCAN SHIFT CHECK FAIL: 1 faults in the chains``. Two checks missed, each a row of
``signoff/pending``::

    clk      flops             10070    238.5    255.2    277.0     38.5
    clk      SRAM clock pins       7    192.3    199.9    207.0     14.6
    cfg_clk  flops                66     81.0     91.2     96.7     15.7
    clk skew at the flops (max - min)              38.5 ps  below  30.0 ps  MISS
    ECO MARKERS FAIL: 31 markers farther than 10 um from every change, on nets not opened

The spread of 38.5 ps is over the plan's 30 ps and under release 1.1's
48.8 ps; the latest flop (277.0 ps) is under 300 ps. Of the ECO route's
first 2,378 markers, 2,019 lay on nets that the ECO opened, 328 within 10 um
of a change and 31 farther, 15.9 to 51.3 um away, on M4 beside split upper
tree nets and on M2 beside a leaf net and two signal nets. The ECO opened the
nets of the 139 clock cells that its trim swapped, so the router redrew clock
nets across the block.

Two runs of make at once (the sign-off run and the checks, started side by
side) stopped the first time: both made release 1.1's patched source in the
same folder, and one stopped on a patch that found no file. ``make signoff``
runs its lanes side by side in the same way. The target now takes a lock, and
two ``make edge-flag-source`` started together both passed.

Clock stages
============

``make balanced-clock-stages`` (``scripts/clock_stages.tcl`` on the final
database at SS)::

    ps at the flops                                pins     min      5%  median     95%     max
    arrival at the flops                          10070   238.5   244.0   256.0   263.6   277.0
    upper tree: arrival at the first cell below   10070   174.4   181.2   189.8   196.0   198.5
    from there to the leaf buffer's input         10070    19.8    22.4    30.7    46.8    74.7
    leaf stage: leaf buffer's input to the flop   10070    13.4    25.5    33.2    39.6    44.1

    Kinds of chain below the upper tree, by arrival at the flops:
        6790   238.5  253.8  276.7  gate > leaf
        2637   249.4  258.4  277.0  gate > delay > leaf
         419   245.9  253.3  263.2  branch > leaf
         137   262.4  266.1  272.4  gate > delay > delay > leaf
          49   250.6  255.1  261.1  branch > delay > leaf
          28   263.5  265.0  265.8  gate > delay > gate
          10   242.9  243.3  243.7  gate > gate

The upper tree spreads its taps over 24 ps, and the stage from there to the
leaf's input over 55 ps, which the leaf and delay stages take back to 38.5 ps.
The latest flops lie on gates with one or two delay buffers ahead of their
leaves, placed on placement wires at the tree stage, that came out late on
the route's wires.

Power by group
==============

From sign-off's ``power/instances.tsv`` (``scripts/power_groups.py``), at the
sign-off workload; releases 1.1 and 1.2 as run record r16 gives them.

.. list-table::
   :header-rows: 1

   * - group
     - release 1.1 (r16)
     - release 1.2 (r16)
     - release 1.3 (r19)
   * - clock trunk and upper tree
     - 1,315 cells, 7.91 mW
     - 49 cells, 1.20 mW
     - 78 cells, 2.12 mW
   * - leaf and branch buffers
     - none
     - 509 cells, 2.03 mW
     - 591 cells, 2.18 mW
   * - delay buffers
     - 1,142 cells, 1.35 mW
     - 45 cells, 0.03 mW
     - 159 cells, 0.18 mW
   * - dummy loads
     - 602 cells, 0.16 mW
     - none
     - none
   * - clock slew buffers
     - 3 cells, 0.00 mW
     - 26 cells, 0.13 mW
     - none
   * - SRAM clock buffers
     - 7 cells, 0.16 mW
     - none
     - none
   * - clock gates
     - 96 cells, 0.13 mW
     - 297 cells, 0.39 mW
     - 367 cells, 0.49 mW
   * - clock network
     - 3,165 cells, 9.70 mW
     - 926 cells, 3.79 mW
     - 1,195 cells, 4.97 mW
   * - hold buffers
     - 2,010 cells, 0.21 mW
     - 2,051 cells, 0.22 mW
     - 440 cells, 0.03 mW
   * - flops and latches
     - 10,136 cells, 6.03 mW
     - 10,136 cells, 6.06 mW
     - 10,136 cells, 6.05 mW
   * - other logic
     - 35,362 cells, 5.56 mW
     - 35,447 cells, 5.57 mW
     - 35,461 cells, 5.60 mW

The upper tree of 1.3 has 78 cells (the splits of its last level among them)
against 1.2's 49 and draws 0.9 mW more; its gate stage has 70 more gates.

Hold by class and by stage
==========================

Hold buffers by stage: 390 at the tree stage (645 endpoints under 3 ps at FF
before repair), 33 at the global route stage and 17 in the ECO, 440 in all
(1.2: 1,147, 478 and 426). ``scripts/hold_classes.tcl`` on the final database
and SPEF found no endpoint under 0 at FF (worst +2.3 ps) or TT (worst
+6.5 ps), and sorted the 440 hold buffers by the class of the endpoint that
each serves: 42 on the input stream, none on SRAM inputs, 114 on shift hops
across leaves, none on shift hops within a leaf and 284 on other paths. At
the global route stage the same script counted 42, 0, 100 and 281 (423).

Estimates against results
=========================

.. list-table::
   :header-rows: 1

   * - figure
     - plan's estimate (global route, r19)
     - r19 final and sign-off
   * - insertion at the flops, SS
     - 259.4 to 301.2 ps (mean 278.6)
     - 238.5 to 277.0 ps (mean 255.2)
   * - skew at the flops, SS
     - 41.7 ps
     - 38.5 ps
   * - SRAM clock pins, SS
     - 212.3 to 227.1 ps
     - 192.3 to 207.0 ps
   * - register clock pin slew, TT
     - 51.2 ps
     - 44.7 ps (sign-off)
   * - hold at FF and TT
     - met (+2.1 and +7.7 ps)
     - met (+2.3 and +6.9 ps, sign-off)
   * - hold buffers
     - 423
     - 440
   * - ``clock_power_mw``
     - about 5.54 (5.53 at TT, default activity, scaled)
     - 4.98
   * - ``power_mw``
     - about 61.9
     - 60.13

Global-route wires read the clock late and slow: every arrival came out about
20 ps earlier on the route, and the worst register clock pin 6.5 ps faster at
TT. The power estimate at OpenSTA's default activity, scaled by release 1.0's
ratio, was 11% high for the clock network.

Slew pin by pin (finding R13-4)
===============================

Sign-off's TT slew at each of the 10,136 register clock pins (its
``timing/func/TT/sta.tsv``) against the flow's on the final database and SPEF
(``scripts/clock_pin_slew.tcl``): at most 1.007 times the flow's TT figure
(median 1.000), and at most 0.950 times the flow's SS figure (median 0.732).
So on this route the SS bound covers TT with room, and sign-off's extraction
reads these pins as the flow's does. The global-route estimate at SS was at
least 0.99 of sign-off's TT at every pin over 40 ps there.

Run times
=========

At 8 threads (12 for the route and ECO), nothing else running beside the
route and ECO:

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - tree stage
     - 731 s
   * - global route stage
     - 579 s
   * - route
     - 5,802 s (detailed route 94 min)
   * - ECO
     - 4,297 s (its detailed route about 66 min)
   * - final
     - 157 s
   * - views
     - 173 s
   * - sign-off (``--record``, 4 jobs)
     - about 25 min
   * - the project's checks
     - about 12 min

The chain of 1.3 from 1.1's final database to its sign-off took about
3 h 20 min. With 1.0 and 1.1 built first (2 h 15 min in r17), ``make signoff``
from an empty build would take about 5 h 35 min or more, over the five hours
that the issue of this release asks for; it was not run this session.

What failed or went unchecked
=============================

* ``mutants`` fails in 1.3 as in 1.1 and 1.2 (25 of 30), a row of
  ``signoff/pending``.
* The plan's skew target (38.5 ps against 30 ps) and the ECO marker check
  (31 markers far from the change) missed, each a row of ``signoff/pending``.
* The ECO stage routes the nets of its flavour-swapped clock cells again,
  although the swap changes no pin or footprint; the trim's figures are from
  before that route.
* ``make signoff`` from an empty build, which now builds 1.0, 1.1 and 1.3,
  was not run, so its time and its result with 1.3 routed are not known;
  ``make low-power-signoff`` (release 1.2) was not run either, and r17
  remains the run that last rebuilt 1.2.
* The longer route of 1.2 and 1.3 against 1.0 is put down to the clock rule
  on the leaf nets by one trial route without it (44 min against 94 min);
  that trial's timing and clock figures were not read, and the ECO's time
  was not tested the same way.
* ``runs/r19/grt_slew.tcl``, ``runs/r19/slew_ratio.py``,
  ``runs/r19/ndr_count.tcl`` and ``runs/r19/strip_leaf_rule.tcl`` are scratch
  measurements, run by hand and not by
  make. ``slew_ratio.py`` fails on tables with no common pin.
* The clock stage session reads hold at SS as -3.6 ps on the flow's SPEF with
  its own constraints; sign-off reads +2.2 ps at SS. The difference was not
  traced.


Register file ports not recorded
================================

The exit criteria ask for the worst slack and cell area of every read port of
the register file in the final run's record. Only the worst port was written
down here (lane 6, +242.8 ps). The table of all seven ports is not given,
because r19's final database no longer exists: its build folder was not on
the machine when the register port mend of release 1.4 started, and making
it again means routing releases 1.0, 1.1 and 1.3 from an empty build (about
5.5 hours, run record r17's figures with r19's route). Run r20's record gives
the table for release 1.4.
