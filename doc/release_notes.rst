===========================
Crabapple-PSM release notes
===========================

Release 1.4
===========

Release 1.4 of ``crabapple_psm`` is release 1.3 with one mend in the
register port, and it replaces releases 1.0 to 1.3 in production. **It is
not signed off**: its sign-off is SIGNOFF OPEN on mutants alone (25 of 30
caught against a bar of 26), as every release has missed them.

In releases 1.0 to 1.3 the bridge loads the held address, write enable and
write data one ``cfg_clk`` edge after the edge that takes the rise of
``cfg_req``. A host that is reset with the port in that cycle lets go of its
pins, and the cut request can then write whatever they hold at the later
edge to any register, or clear a counter. Release 1.4 takes the three fields
at the edge that takes the request bit (interface specification, section
Timing). With ``EDGE_FLAG`` at 0 it behaves as release 1.0 at every port
apart from that rule, so it serves release 1.0's users too.

It is the database of run r20, a new layout built from an empty build by
``make cfg-hold-views`` at the flow of commit 0884d23: release 1.0's stages from synthesis to global route
place the mended function on release 1.0's floorplan, and release 1.3's
stages build the clock network, hold repair, route and ECO on that
placement, followed by a hold ECO of 1.4's own. The cells stand in other places than in release 1.3.

The LEF is release 1.0's, byte for byte (``views/crabapple_psm.lef``). The SS
and FF Liberty of 1.4 are ``views/crabapple_psm_cfg_hold_SS.lib`` and
``views/crabapple_psm_cfg_hold_FF.lib``, and the chip must time 1.4 with
them (integration notes, section Release 1.4). The GDS, netlist, SPEF and
SDC are written by ``make cfg-hold-views``.

``make signoff RECORD=1`` on r20's build printed::

    SIGNOFF OPEN crabapple_psm_cfg_hold (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record

``signoff run signoff/crabapple_psm_cfg_hold.toml --release`` from a clean
clone of commit 5e1d667 with the lock beside it, on r20's build, printed::

    SIGNOFF FAIL crabapple_psm_cfg_hold (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, levels, faults

It passed ``lock``, ``record`` (16 of 16), ``rebuilt``, ``slack``,
``clocks`` and ``goals``; only ``mutants`` failed. Of the project's own checks, the plan's skew target (44.0 ps
against 30 ps) and the ECO marker check on both ECO routes missed, each a
row of ``signoff/pending``.

.. list-table:: Release 1.4 against release 1.3 (sign-off)
   :header-rows: 1

   * - figure
     - release 1.3 (r19)
     - release 1.4 (r20)
     - goal or target
   * - ``clock_power_mw``
     - 4.98
     - 4.78
     - at most 5.5
   * - ``power_mw``
     - 60.13
     - 59.81
     - at most 61.5
   * - setup at SS, function mode
     - +40.6 ps
     - +20.2 ps
     - at least 0
   * - hold at FF
     - +2.3 ps
     - +1.2 ps
     - at least 0
   * - hold at TT
     - +6.9 ps
     - +7.1 ps
     - at least 0
   * - register clock pin slew at TT
     - 44.7 ps
     - 45.2 ps
     - at most 60 ps
   * - clock at the flops, SS (own)
     - 238.5 to 277.0 ps, spread 38.5 ps
     - 228.3 to 272.2 ps, spread 44.0 ps
     - below 300 ps, spread below 30 ps
   * - hold buffers (own)
     - 440
     - 579
     - at most 1,000
   * - worst register file read port (own)
     - +242.8 ps (lane 6)
     - +235.3 ps (lane 4)
     - at least 0

Release 1.3
===========

Release 1.3 of ``crabapple_psm`` is release 1.2's purpose with its clock
network closed at sign-off: release 1.1's function, outline, pins, scan chain
order and the place of every logic cell, with the clock network and the hold
buffers built again to the specification's section Release 1.3. **It is not
signed off**: its sign-off fails on mutants alone, as every release has.

It is the database of run r19, built by ``make balanced-views`` at the flow
of commit f06337c on release 1.1's final database, and released at commit
d7c5415, whose later changes to the flow touch checks only. ``frozen``
against release 1.1 passes.

The LEF is release 1.0's, byte for byte (``views/crabapple_psm.lef``). The SS
and FF Liberty of 1.3 are ``views/crabapple_psm_balanced_SS.lib`` and
``views/crabapple_psm_balanced_FF.lib``. The clock reaches the registers
about 36 ps earlier at SS than in 1.1, and single port arcs moved by up to
91 ps (integration notes, section Release 1.3), so the chip must time 1.3
with its own Liberty. The GDS, netlist, SPEF and SDC are written by
``make balanced-views``.

``signoff run signoff/crabapple_psm_balanced.toml --release`` from a clean
checkout of d7c5415 with the lock beside it, on r19's build, printed::

    SIGNOFF FAIL crabapple_psm_balanced (not signed off): 30 passed; failed: mutants; not applicable: antenna, levels, faults

It passed ``lock``, ``record`` (16 of 16), ``rebuilt``, ``slack``,
``clocks`` and ``goals``; only ``mutants`` failed.

.. list-table:: Release 1.3 against releases 1.1 and 1.2 (sign-off)
   :header-rows: 1

   * - figure
     - release 1.1 (r14)
     - release 1.2 (r16)
     - release 1.3 (r19)
     - goal or target
   * - ``clock_power_mw``
     - 9.70
     - 3.79
     - 4.98
     - at most 5.5
   * - ``power_mw``
     - 64.97
     - 59.10
     - 60.13
     - at most 61.5
   * - setup at SS, function mode
     - +6.6 ps
     - +7.7 ps
     - +40.6 ps
     - at least 0
   * - hold at FF
     - +3.7 ps
     - -24.6 ps (437 endpoints)
     - +2.3 ps
     - at least 0
   * - hold at TT
     - met
     - -12.2 ps (66 endpoints)
     - +6.9 ps
     - at least 0
   * - register clock pin slew at TT
     - 50.6 ps
     - 63.2 ps (3 pins)
     - 44.7 ps
     - at most 60 ps
   * - clock at the flops, SS (own)
     - 263.8 to 312.6 ps, spread 48.8 ps
     - 216.4 to 304.7 ps, spread 88.4 ps
     - 238.5 to 277.0 ps, spread 38.5 ps
     - below 300 ps, spread below 30 ps
   * - hold buffers (own)
     - 2,010
     - 2,051
     - 440
     - at most 1,000
   * - mutants
     - 25 of 30
     - 25 of 30
     - 25 of 30
     - 85%

Open in 1.3, each a row of ``signoff/pending``: mutants (25 of 30), the
plan's skew target (38.5 ps against 30 ps, under 1.1's 48.8 ps), and the ECO
route's marker check (31 of its first pass's 2,378 markers lay farther than
10 um from a change, on nets the ECO did not open).

Release 1.2
===========

Release 1.2 of ``crabapple_psm`` is release 1.1 at lower clock power. Its
function, outline, pins, scan chain order and the place of every logic cell
are release 1.1's. The clock network and the hold buffers were removed from
1.1's final database and built again to the clocking plan of the
specification's section Release 1.2. **It is not signed off.**

It is the database of run r16 at commit 8d8cc1f, built by
``make low-power-views`` on release 1.1's final database as ``make signoff``
rebuilt it from an empty build in the same run. ``frozen`` against release 1.1
passes.
Run r17's ``make signoff`` from an empty build at commit 4af1b94 built 1.0,
1.1 and 1.2 again and made every recorded figure of 1.2 again; its sign-off
there ended SIGNOFF OPEN on mutants, slack and clocks, with its misses the
rows of ``signoff/pending``.

The LEF is release 1.0's, byte for byte (``views/crabapple_psm.lef``). The SS
and FF Liberty of 1.2 are ``views/crabapple_psm_low_power_SS.lib`` and
``views/crabapple_psm_low_power_FF.lib``. Their port arcs moved against 1.1's
by up to 86 ps (integration notes, section Release 1.2), so the chip must time
1.2 with its own Liberty. The GDS, netlist, SPEF and SDC are written by
``make low-power-views``.

``signoff run signoff/crabapple_psm_low_power.toml --release`` from a clean
checkout of 8d8cc1f with the lock beside it, on r16's build, printed::

    SIGNOFF FAIL crabapple_psm_low_power (not signed off): 27 passed; failed: mutants, slack, clocks, record; not applicable: antenna, levels, faults

``record`` failed there because 1.2's row of ``runs/signoff.csv`` was written
by the sign-off run beside it and committed after the release commit.

.. list-table:: Release 1.2 against release 1.1 (sign-off, run r16)
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
     - goal or target
   * - ``clock_power_mw``
     - 9.70
     - 3.79
     - at most 5.5
   * - ``power_mw``
     - 64.97
     - 59.10
     - at most 61.5
   * - setup at SS, function mode
     - +6.6 ps
     - +7.7 ps
     - at least 0
   * - hold at FF
     - +3.7 ps
     - -24.6 ps (437 endpoints)
     - at least 0
   * - hold at TT
     - met
     - -12.2 ps (66 endpoints)
     - at least 0
   * - clock slew at the register pins, TT
     - 50.6 ps
     - 63.2 ps (3 pins)
     - at most 60 ps
   * - static drop, VDD and VSS
     - 2.01% and 1.80%
     - 1.34% and 1.80%
     - within 3%
   * - ``clk`` insertion at the flops, SS (own)
     - 263.8 to 312.6 ps
     - 216.4 to 304.7 ps
     - below 300 ps (the plan's)
   * - ``clk`` skew at the flops, SS (own)
     - 48.8 ps
     - 88.4 ps
     - below 30 ps (the plan's)
   * - hold buffers (own)
     - 2,010
     - 2,051
     - at most 1,000
   * - mutants caught by the testbench
     - 25 of 30 (83%)
     - 25 of 30 (83%)
     - 85% (26 of 30)

The worst hold misses are the input stream's paths from the pins. The ECO stage put
six of its clock slew buffers into nets of the upper tree, which delayed whole
clock gates, and the input stream leaves below them came out late instead of
15 ps early (run record r16, section Hold). The power goals, equivalence with
1.1's synthesized netlist and patched RTL, ``frozen``, the bench, setup,
electrical rules, IR drop, DRC, LVS and every other check of ``signoff``
pass, as do the project's scan shift, Vt mix, floorplan, register file port
and marker checks of 1.2.

Release 1.1
===========

Release 1.1 of ``crabapple_psm`` adds one function to release 1.0. With
``EDGE_FLAG`` (bit 16 of ``SAD_THRESHOLD``, reset 0) at 1, a shot is also
flagged when its winning vector lies on the edge of the search range, so the
back end can fall back for a tile whose true shift may lie beyond it. With the
bit at 0 the block behaves as release 1.0 at every port (interface
specification, section Tile flag). **It is not signed off.**

It is the database of run r14 at commit 17841b7, a functional ECO on the final
database of release 1.0 as rebuilt by run r13: the outline, the pins and their
order, and the place of every cell of release 1.0 are kept (``frozen`` passes),
apart from 28 gates of the two old cones that the change left without a load.
The RTL, model and bench changes are the patches in ``eco/edge_flag/``, which
``make`` applies to a copy, and the ECO is ``flow/crabapple_psm/edge_flag.tcl``.

The LEF is release 1.0's, byte for byte (``views/crabapple_psm.lef``). The SS
and FF Liberty of 1.1 are ``views/crabapple_psm_edge_flag_SS.lib`` and
``views/crabapple_psm_edge_flag_FF.lib``. The integration checks
(``make edge-flag-views-check``) pass on them. The GDS, netlist, SPEF and SDC
are written by ``make edge-flag-views``.

``signoff run signoff/crabapple_psm_edge_flag.toml --release`` from a clean
checkout of 17841b7 with the locked limits beside it, on r14's build, passed
``lock`` and ``record`` (16 of 16) and printed::

    SIGNOFF FAIL crabapple_psm_edge_flag (not signed off): 29 passed; failed: mutants, goals; not applicable: antenna, levels, faults

Open items of 1.1
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - item
     - figure
     - target
   * - mutants caught by the testbench
     - 25 of 30 (83%)
     - 85% (26 of 30)
   * - ``clk`` insertion at the flops, SS
     - 312.6 ps at most, mean 288.8 ps
     - below 300 ps (the plan's)
   * - ``clk`` skew at the flops, SS
     - 48.8 ps
     - below 30 ps (the plan's)
   * - cells added by the ECO
     - 185
     - at most 174, twice the estimate
   * - cells resized by the ECO
     - 5
     - at most 0, twice the estimate
   * - nets rerouted by the ECO
     - 1,450
     - at most 446, twice the estimate

Equivalence with the synthesized netlist and the RTL of 1.1, timing (setup
+6.6 ps at SS, hold +3.7 ps at FF), ``frozen`` and every other check of
``signoff`` pass, as do the project's checks of 1.1 but the clock report (run
record of r14).

Release 1.0
===========

Release 1.0 of ``crabapple_psm`` is the database of run r12 at commit f27ae86.
Run r13 rebuilt it from an empty build at the pinned thread counts (commit
f3e6022), byte for byte, and its ``make signoff`` ended SIGNOFF OPEN on
mutants alone.
Run r12 took r11's placed and stitched database (r11 rebuilt the flow from
synthesis) through the clock tree of commit 58f0909, the route, the ECO and
sign-off. **It is not signed off.** It goes to chip integration from the best
routed database that the closure work reached, with the open items below.

The views are those of section Hand-off views of the integration notes. The
LEF and the SS and FF Liberty are committed under ``views/`` and equal the
ones that r12 built. The GDS, netlist, SPEF and SDC are not committed, and
``make views`` at commit f27ae86 writes them again, in about 110 minutes from
an empty build on a 15-core machine (r13's time).

``signoff run signoff/crabapple_psm.toml --release`` from a clean checkout of
f27ae86, on r12's build, printed::

    SIGNOFF FAIL crabapple_psm (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, antenna, levels, faults

Both that run and the one below were made in checkouts with no lock beside
them, so the lock was not compared there. ``signoff run --only lock`` in the
working checkout at f27ae86 passed it. ``make signoff RECORD=1`` of r12 at
commit 58f0909 ended with::

    SIGNOFF OPEN crabapple_psm (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, levels, faults, record

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - item
     - figure
     - target
   * - mutants caught by the testbench
     - 25 of 30 (83%)
     - 85% (26 of 30)
   * - ``clk`` insertion at the flops, SS
     - 312.5 ps at most, mean 288.6 ps
     - below 300 ps (the plan's)
   * - ``clk`` skew at the flops, SS
     - 48.7 ps
     - below 30 ps (the plan's)

Every other check of ``signoff`` and of the project passes on r12 (the README's
targets table). The figures that rest on the SRAMs' typical-only model are
estimates (integration notes, section Estimates).
