=============================================
r11: rebuild and sign-off of the r09 database
=============================================

The whole flow from synthesis at commit 4d9823d, whose flow files equal those
of 5bbf8bb (r09 and r10), on a new machine with an empty build folder, at the
pinned thread counts (8, and 12 for the routes). The sign-off verdict below is
that of commit 0cba81c, which changed only ``signoff/pending``.

Run
===

Every stage repeated its earlier figures exactly: global route read setup
+5.6 ps and hold +6.9 ps with no overflow (r08, r10), the detailed route ended
after eight passes (20,437 down to 0 violations) with setup +27.2 ps and hold
-5.3 ps (TNS -13.1 ps) at FF, and the ECO made r09's changes::

    clock slew: 2 sinks of u_realign.record_clk over 55 ps, buffer at 101.916 114.547
    clock slew: 7 sinks of clknet_3_2_0_u_input.g_luma_rows\[1\].first_clk over 55 ps, buffer at 60.438 123.274
    [INFO RSZ-0032] Inserted 13 hold buffers.
    eco: 30 nets unrouted around 15 new or resized instances
    [INFO DRT-0199]   Number of violations = 3003.
    [INFO DRT-0199]   Number of violations = 0.
    timing eco: setup WNS 27.9 ps TNS 0.0 ps at SS, hold WNS 2.1 ps TNS 0.0 ps at FF

The LEF and both Liberty files that ``make views`` wrote are byte for byte the
ones committed from r09, and ``runs/signoff.csv`` came out unchanged.

.. list-table:: Stage times on this machine
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis, floorplan, grid
     - 53
   * - placement, scan stitch
     - 326
   * - clock tree
     - 331
   * - global route
     - 281
   * - detailed route
     - 2,534
   * - ECO
     - 2,198
   * - final, views
     - 273
   * - ``signoff run`` with the project's checks beside it
     - 1,418

The first ECO was stopped after 792 s by the kernel's out-of-memory killer.
While its route held 24 GB, a second session ran the router's own
``check_drc`` on a copy of the routed database, to look for the cause of the
3,000 markers that the ECO's first pass reports, and that check alone took
32 GB. The ECO was started again from the saved routed database and repeated
r09's figures. The check was not run again, so the cause of those markers is
still open. A whole-die ``check_drc`` can't run beside a route on this machine.

Sign-off
========

The first ``make signoff RECORD=1`` ended with SIGNOFF FAIL for one reason:
the clock slew row in ``signoff/pending`` had nothing left under it. The
clock-sink buffers of the ECO took the worst register clock pin at TT from
68.3 ps (r08) to 50.4 ps::

    slew/func/TT: pass, 50.377 ps (at most 60), u_search.u_ctrl.reference_row_q[59]$_DFF_P_/CLK; 0 of 10125 pins over

With the row removed (commit 0cba81c), ``make signoff`` gave::

    SIGNOFF OPEN crabapple_psm (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, levels, faults
    signoff: clock-report FAILED in 53 s, log in build/signoff-logs/clock-report.log

The project's own checks passed but the clock report, which misses the plan's
insertion and skew targets with r08's figures (287.1 to 351.7 ps, spread
64.6 ps). Excerpts of the reports are in ``r11/``
(``scripts/signoff_excerpts.py``).

``signoff run --release`` from a clean clone of 0cba81c, on the same build,
ended with::

    SIGNOFF FAIL crabapple_psm (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, antenna, levels, faults

A release run lets nothing stay open, so the mutants row fails it. The lock
check had nothing to compare in the clone; the main checkout's run passed it.

.. list-table::
   :header-rows: 1

   * - figure
     - r08
     - r11
   * - verdict
     - FAIL
     - OPEN (release: FAIL on mutants)
   * - setup at SS
     - +27.8 ps
     - +27.9 ps
   * - hold at FF
     - -0.26 ps
     - +2.6 ps
   * - worst register clock slew at TT
     - 68.3 ps, 7 pins over 60 ps
     - 50.4 ps
   * - placed cells, cell area
     - 51,462, 8,143.6 um2
     - 51,472, 8,144.6 um2
   * - wire length
     - 494,890 um
     - 494,923 um
   * - power, sustained workload
     - 65.47 mW
     - 65.47 mW
   * - static IR drop, worst rail
     - 1.80%
     - 1.80% (12.6 mV, VSS)

Not run: DRC over the whole die (the deck ran on 66 of 330 windows, as in every
run), and the router's ``check_drc`` on the routed database.
