=======================================================
r13: release 1.0 rebuilt from an empty build, pinned
=======================================================

``make signoff`` at commit f3e6022 in a clean clone with the locked limits
beside it, from an empty build folder, at the pinned thread counts (8, and 12
for the routes). Release 1.0 (r12) had run its clock tree and global route at 3
threads, so it had not been rebuilt at the pinned counts. Run r14 builds
release 1.1 on this database, and its ``make signoff`` kept every stage of r13
because their inputs had not changed.

Result
======

Every stage repeated r12. The timing reports of the clock tree, global route,
detailed route, ECO and final stages and the routed and final DEF files are
byte for byte those of r12::

    timing route: setup WNS 38.2 ps TNS 0.0 ps at SS, hold WNS 0.7 ps TNS 0.0 ps at FF
    eco: 7 instances new or resized by repair
    eco: 14 nets unrouted around 7 new or resized instances
    timing eco: setup WNS 38.1 ps TNS 0.0 ps at SS, hold WNS 3.7 ps TNS 0.0 ps at FF

The ECO's router met the same markers far from its change as in r12 (2,131
after the incremental pass, 0 after the DRC-mode passes), and no DRT-1231.

.. list-table:: Stage times, 15 cores, with other jobs of 3 to 4 threads beside the routes
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis, floorplan, grid
     - 70
   * - placement, scan stitch
     - 426
   * - clock tree
     - 488
   * - global route
     - 333
   * - detailed route (12 threads)
     - 2,944
   * - ECO (12 threads)
     - 2,000
   * - final, views
     - 353

The stages to the views took 110 minutes, from 03:55 to 05:45.
The sign-off lane then took 27 minutes (``signoff run``, 1,602 s, 4 cores)
beside the project's checks (21 minutes), so the whole ``make signoff`` from an
empty build took 2 h 17 min, from 03:55 to 06:12.

Sign-off
========

``signoff`` gave the figures of r12 and the verdict::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN crabapple_psm (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, levels, faults

Of the project's checks 10 of 11 passed. The clock report failed as listed,
with r12's figures (263.8 to 312.5 ps at the flops, spread 48.7 ps).
