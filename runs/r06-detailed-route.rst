=====================
r06: detailed route
=====================

Detailed route of the r05 global route, with the flow of commit 18aaec8 on 12
threads. Signals route on M2 to M7 and the clock on M4 to M7.

Figures from ``build/crabapple_psm/route/route.log``:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
     - elapsed
   * - 0 (first pass)
     - 20,764
     - 37 min 30 s
   * - 1
     - 3,861
     - 48 min 21 s
   * - 2
     - 3,068
     - 24 min 16 s
   * - 3
     - 106
     - 16 min 38 s
   * - 4
     - 0
     - 4 min 1 s

::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5
    eolKeepOut           0   1824      0     88      0     66      0      0      0
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 482452 um.
    Total number of vias = 564349.
    [INFO DRT-0267] cpu time = 22:27:40, elapsed time = 02:10:50, memory = 21027.92 (MB), peak = 25600.57 (MB)
    timing route: setup WNS 24.9 ps TNS 0.0 ps at SS, hold WNS 1.8 ps TNS 0.0 ps at FF

The router converged in five passes with no violation left. Most of the
violations of the early passes were end-of-line keep-outs on M2 at the cell
pins (1,824 of 3,068 after the second pass). The wire length is 482,452 um, 17%
below the global route's estimate of 581,260 um. M2 and M3 carry 56% of it,
and M7 carries only 527 um, so the upper layers have room to spare.

Timing on the extracted wires (the flow's own extraction, read into each corner
on its own) gained 15 ps of setup over the global-route estimate (+24.9 ps at
SS). Hold fell from +8.0 to +1.8 ps at FF, below the 5 ps margin that the ECO
stage keeps (r07).

An earlier start of this stage on 8 threads, from the same database, was
stopped after 90 minutes in its second pass, with 7,502 violations reported so
far. The stage is now pinned at 12 threads.
