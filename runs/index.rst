====
Runs
====

One row per run that decided something. Figures are at SS (0.63 V, 100 C)
with 5% OCV and 28 ps setup uncertainty. Before the clock tree the clocks are
ideal and wires are estimated from placement.

.. list-table::
   :header-rows: 1
   :widths: 8 12 16 9 9 9 9 9 19

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - r01
     - a248ca1
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 14,762 um2 (6,148 cells, 8,614 macros), 43,343 cells
   * - r02a
     - c74084b
     - placement, routability-driven only
     - -343.6
     - -223,946
     - not run
     - not run
     - n/a
     - not recorded
   * - r02b
     - c74084b
     - placement, one timing-driven pass
     - +25.9
     - 0
     - not run
     - not run
     - n/a
     - not recorded
   * - r02
     - c74084b
     - placement
     - +67.5
     - 0
     - not run
     - 0 (estimate)
     - n/a
     - 50.9% of 31,338 um2 core (cells 7,140 um2)
   * - r03
     - e7a38d2
     - clock tree, setup and hold repair
     - +11.2
     - 0
     - +7.9 (FF)
     - n/a
     - n/a
     - 55.5% (cells 8,580 um2), 10,996 hold buffers
   * - r04
     - e7a38d2
     - global route and repair
     - +8.7
     - 0
     - +9.0 (FF)
     - 0
     - n/a
     - 56.0% (cells 8,733 um2), 61,670 instances
   * - r05
     - 19f369e
     - balanced clock tree and global route
     - +10.0
     - 0
     - +8.0 (FF)
     - 0
     - n/a
     - 54.6% (cells 8,278 um2), 56,388 instances
   * - r06
     - 18aaec8
     - detailed route
     - +24.9
     - 0
     - +1.8 (FF)
     - n/a
     - 0 (router)
     - 54.6%
   * - r07a
     - cecb0d4
     - ECO on the routed database
     - stopped
     - n/a
     - n/a
     - n/a
     - 744,269 router markers at 30% of the first pass
     - n/a
   * - r07
     - ab4804e
     - final, views, whole sign-off
     - +24.9 (signoff)
     - 0
     - +1.8 func (FF), -91.7 shift (SS)
     - n/a
     - 0 beyond stock (66 of 330 windows)
     - 54.6%, 8,143 um2 of cells, 51,772 cells
   * - r07b
     - 5f01d70
     - ECO with its own extraction session
     - stopped
     - n/a
     - n/a
     - n/a
     - 3,230 router markers after the first pass (2,258 on M1)
     - 182 port buffers, 5 slew and 10 hold buffers added
   * - r07c
     - 870d01b
     - ECO on a copy of r07's routed database, cause of the M1 markers
     - stopped
     - n/a
     - n/a
     - n/a
     - 552 markers after pass 0 (274 M1), 0 after the first DRC-mode pass, then a crash; not saved
     - 33 cells changed, 62 nets rerouted
   * - r08a
     - 5dc31cc
     - SLVT tree with clusters of 50, global route
     - +7.4
     - 0
     - +8.0 (FF)
     - 0
     - n/a
     - 54.6% (cells 8,278 um2), 13 clock leaves over the fanout limit
   * - r08
     - 315fc5c
     - whole flow, ECO, final, views, whole sign-off
     - +27.8 (signoff)
     - 0
     - -0.26 (FF), one scan input
     - 0
     - 0 beyond stock (66 of 330 windows)
     - 54.6%, 8,144 um2 of cells, 51,462 cells

   * - r09
     - 5bbf8bb
     - ECO on r08's route, final, views, whole sign-off (verdict lost with the machine)
     - +27.9 (signoff)
     - 0
     - +2.6 (FF, signoff)
     - n/a
     - 0 router violations; sign-off DRC not read
     - 8,145 um2 of cells
   * - r10
     - 39f1bb8
     - rebuild of r09 on a new machine, detailed route (equal to r08's), ECO cut off by the session's end
     - +27.2
     - 0
     - -5.3 (FF), before the ECO
     - 0
     - 0 (router)
     - 54.6% (cells 8,278 um2)
   * - r11
     - 4d9823d, sign-off 0cba81c
     - rebuild from synthesis, ECO, final, views, whole sign-off (OPEN; release run FAIL on mutants)
     - +27.9 (signoff)
     - 0
     - +2.6 (FF, signoff)
     - 0
     - 0 beyond stock rules (66 of 330 windows), 0 router
     - 54.6% (cells 8,279 um2)
   * - r12
     - 58f0909, scan check f27ae86
     - clock tree trials, the last through ECO, views and whole sign-off (OPEN; release run FAIL on mutants)
     - +38.1 (signoff)
     - 0
     - +3.7 (FF, signoff)
     - 0
     - 0 beyond stock rules (66 of 330 windows), 0 router
     - 54.3% (cells 8,209 um2)

   * - r13
     - f3e6022
     - whole flow from an empty build at the pinned thread counts, views and whole sign-off (OPEN); repeats r12 byte for byte
     - +38.1 (signoff)
     - 0
     - +3.7 (FF, signoff)
     - 0
     - 0 beyond stock rules (66 of 330 windows), 0 router
     - 54.3% (cells 8,209 um2)
   * - r14
     - d2757ef, views 8c82ff2 (first try 36d208c)
     - release 1.1 ECO on r13's final database, views and sign-off of 1.1 (FAIL on its goals, mutants open); first try FAIL on equivalence
     - +6.6 (signoff)
     - 0
     - +3.7 (FF, signoff)
     - 0
     - 0 beyond stock rules (66 of 330 windows), 0 router
     - 54.4% (cells 8,093 um2, signoff)
   * - r15
     - b260009
     - release 1.2: clock tree and hold repair on 1.1's placement, route; ECO cut off by the loss of its machine
     - +26.0 (route)
     - 0
     - -3.9 (FF, route)
     - 0
     - 0 router after the route
     - 1,147 hold buffers at the tree stage
   * - r16
     - 9fa723f to 8d8cc1f
     - releases 1.0 and 1.1 rebuilt from an empty build (figures of r13 and r14), release 1.2 routed, ECO, views and sign-off of 1.2 (FAIL on hold, clock slew at TT, mutants and record)
     - +7.7 (signoff, 1.2)
     - 0
     - -24.6 (FF, signoff, 1.2)
     - 0
     - 0 router, deck passes
     - 52.6% (cells 7,516 um2, signoff), 2,051 hold buffers
   * - r17
     - 4af1b94
     - ``make signoff`` of the three releases from an empty build (5 h 35 min, every recorded figure again; 1.0, 1.1 and 1.2 SIGNOFF OPEN); trials on 1.2's databases up to global route (none routed)
     - +7.7 (signoff, 1.2)
     - 0
     - -24.6 (FF, signoff, 1.2)
     - 0
     - 0 router, deck passes
     - 811 hold buffers at global route with the kit's delay cells (trial)
   * - r18
     - bb599a6
     - release 1.3's tree and global route stages on 1.1's rebuilt database, three versions and trials on 1.0's placement; not routed, since the spread on global-route wires (43.5 ps) and the power estimate miss the plan's conditions for the route
     - +12.9 (global route, 1.3)
     - 0
     - +3.0 (FF, global route, 1.3)
     - 0
     - not routed
     - 451 hold buffers, 1,149 clock nets, 43.5 ps spread at global route
   * - r19
     - f06337c (flow), d7c5415 (record)
     - release 1.3 routed and signed off: global route stage bounds register clock pins only; slack and clocks pass at every corner, goals met, mutants fail
     - +40.6
     - 0
     - +2.2 (SS), +2.3 (FF), +6.9 (TT)
     - 0
     - passes (66 of 330 windows)
     - 52.5% of 31,338 um2 core, 47,232 cells, 440 hold buffers, spread 38.5 ps
   * - r20
     - 0884d23 (flow)
     - release 1.4 routed and signed off: register port mend, new placement, clock slew bounded on the routes that go to the router, hold ECO; SIGNOFF OPEN on mutants alone
     - +20.2
     - 0
     - +6.4 (SS), +1.2 (FF), +7.1 (TT)
     - 0
     - passes (66 of 330 windows)
     - 52.5% of 31,338 um2 core, 47,259 cells, 579 hold buffers, spread 44.0 ps

Records:

* `r01-trial-synthesis.rst`
* `r02-placement.rst` (with r02a and r02b)
* `r03-clock-tree.rst` (with r03a)
* `r04-global-route.rst`
* `r05-balanced-tree.rst`
* `r06-detailed-route.rst`
* `r07-signoff.rst`
* `r07a-eco.rst` (with r07b and r07c)
* `r08-source-fixes.rst` (with r08a)
* `r09-eco.rst` (with r10)
* `r11-signoff.rst`
* `r12-clock-tree.rst`
* `r13-rebuild.rst`
* `r14-edge-flag-eco.rst`
* `r15-low-power.rst`
* `r16-release-1.2.rst`
* `r17-signoff-from-empty.rst`
* `r18-release-1.3.rst`
* `r19-release-1.3.rst`
* `r20-release-1.4.rst`
