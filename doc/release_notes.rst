===========================
Crabapple-PSM release notes
===========================

Release 1.0
===========

Release 1.0 of ``crabapple_psm`` is the database of run r11, built from
synthesis with the flow files of commit 5bbf8bb and signed off at commit
0cba81c. **It is not signed off.** It goes to chip integration from the best
routed database that the closure work reached, with the open items below.

The views are those of section Hand-off views of the integration notes. The
LEF and the SS and FF Liberty are committed under ``views/`` and equal the
ones that r11 built. The GDS, netlist, SPEF and SDC are not committed, and
``make views`` at commit 0cba81c writes them again, in about 100 minutes from
an empty build on a 15-core machine (r11).

``signoff run signoff/crabapple_psm.toml --release`` from a clean checkout of
0cba81c, on r11's build, printed::

    SIGNOFF FAIL crabapple_psm (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, antenna, levels, faults

The lock comparison had nothing to compare in the clean checkout; the
``make signoff`` of the same commit in the working checkout passed it and
ended with::

    SIGNOFF OPEN crabapple_psm (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, levels, faults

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
     - 351.7 ps at most, mean 317.3 ps
     - below 300 ps (the plan's)
   * - ``clk`` skew at the flops, SS
     - 64.6 ps
     - below 30 ps (the plan's)

Every other check of ``signoff`` and of the project passes on r11 (the README's
targets table). The figures that rest on the SRAMs' typical-only model are
estimates (integration notes, section Estimates).
