===========================
Crabapple-PSM release notes
===========================

Release 1.0
===========

Release 1.0 of ``crabapple_psm`` is the database of run r12 at commit f27ae86.
Run r12 took r11's placed and stitched database (r11 rebuilt the flow from
synthesis) through the clock tree of commit 58f0909, the route, the ECO and
sign-off. **It is not signed off.** It goes to chip integration from the best
routed database that the closure work reached, with the open items below.

The views are those of section Hand-off views of the integration notes. The
LEF and the SS and FF Liberty are committed under ``views/`` and equal the
ones that r12 built. The GDS, netlist, SPEF and SDC are not committed, and
``make views`` at commit f27ae86 writes them again, in about 100 minutes from
an empty build on a 15-core machine (r11's time).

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
