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
the densest rows. Release 1.2 puts the same rule on every clock net. That
this is the cause of the longer route was not tested: a route with the rule
on the upper tree alone was not run.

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
