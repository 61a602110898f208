==================================================
r09: clock-sink buffers and hold margin in the ECO
==================================================

The ECO stage again, on r08's routed database, with the two misses of r08's
sign-off mended in the stage that makes them. Flow at commit 5bbf8bb, views
committed at 39f1bb8, figures recorded at 833c946. r10 is the rebuild of the
same flow from synthesis on a new machine, after r09's database was lost.

Cause and fix
=============

Hold. r08's ECO repaired hold with no margin on the flow's own extraction, and
the DRC-mode passes that followed redrew wires near one scan path, which left
it 0.26 ps short at FF. The stage now repairs to a 3 ps margin.

Clock slew. The leaf ``clknet_3_2_0_u_input.g_luma_rows[1].first_clk`` (an SLVT
BUFx24 driving nine registers of the input unit's luma rows) reached 68.3 ps at
TT against the 60 ps clock limit. The tree builder's own repair has no margin,
and nothing after the tree looks at clock nets. The ECO stage now finds every
register or clock-gate clock pin whose slew is over 55 ps and puts one BUFx12
halfway between the driver and those pins, then places and estimates the
changed nets. A first trial showed that without a parasitics source set after
``read_spef`` the new nets had no wire at all in the estimate, so the stage
sets placement parasitics for changed nets.

Run
===

On r08's routed database the flow's extraction read hold -5.3 ps at FF (13
endpoints) before the ECO. The stage buffered two clock leaves
(``u_realign.record_clk``, 2 sinks, and the input-unit leaf above, 7 sinks,
69.7 ps at SS). The midpoint of the input-unit leaf falls inside the
``u_luma_1`` SRAM, so legalisation moved that buffer 16.4 um to the west. It
then inserted 13 hold buffers and unrouted 30 nets. As in r08, the route
stopped on DRT-1231 at the scan enable pin of
``u_search.g_lane[1].u_lane.window_q[116]``, which the ECO had not touched, and
its 5 nets were unrouted as well before the route started again. The first
pass again ended with about 3,000 markers far from the change, and the
DRC-mode passes ended with none. The stage took 5,689 s.

``make signoff RECORD=1`` then renewed ``runs/signoff.csv``. The machine was
replaced before its verdict and reports were read, and the build folder did
not survive, so only the recorded figures below remain of r09's sign-off. Its
log lines are lost as well.

.. list-table::
   :header-rows: 1

   * - figure
     - r08
     - r09
   * - setup at SS, sign-off
     - +27.8 ps
     - +27.9 ps
   * - hold at FF, sign-off
     - -0.26 ps
     - +2.6 ps
   * - hold at FF, flow extraction after the ECO
     - -0.26 ps
     - +2.1 ps
   * - cell area
     - 8,143.6 um2
     - 8,144.6 um2
   * - power, sustained workload
     - 65.47 mW
     - 65.47 mW
   * - wire length
     - 494,890 um
     - 494,923 um
   * - ECO stage
     - 93 min, 5 hold buffers
     - 95 min, 13 hold and 2 clock buffers

Not known from r09: the sign-off verdict, the clock slew at TT of the buffered
leaf, the clock report, and the excerpts of its reports.

r10
===

The whole flow from synthesis at commit 39f1bb8 (the flow of 5bbf8bb), to rebuild r09's database
on the new machine with the pinned thread counts (8, and 12 for the routes).
Stage times on this machine: synthesis 81 s, placement 609 s, scan stitch
85 s, clock tree 647 s, global route 704 s. After global route the flow read
setup +5.6 ps at SS and hold +6.9 ps at FF with no overflow, the same figures
as r08's global route, which the ECO of r09 built on. The detailed route
(12 threads) took 6,953 s and ended with no violation, and the flow read setup
+27.2 ps at SS and hold -5.3 ps at FF (TNS -13.1 ps), again r08's figures::

    [INFO DRT-0199]   Number of violations = 0.
    timing route: setup WNS 27.2 ps TNS 0.0 ps at SS, hold WNS -5.3 ps TNS -13.1 ps at FF

The ECO stage, final, views and sign-off, about two and a half hours more, did
not fit in the session, so the ECO was cut off and release 1.0 waits for a
session that can start from this routed database or rebuild it.

r11 (``r11-signoff.rst``) is that rebuild.
