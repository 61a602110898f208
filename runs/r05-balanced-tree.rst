===========================================
r05: balanced clock tree and global route
===========================================

The second clock tree, with the flow of commit 19f369e, from the placement of
r02. It differs from r03 in three steps:

* After the tree builder, the leaves of ``clk`` are balanced by delay buffers
  to the latest leaf (``balance_clock_leaves``), and the builder's own delay
  buffers are removed first.
* Below clock gates with four sinks or fewer the builder's buffers are removed,
  so the gate drives its registers directly. In r03 such gates had two buffer
  levels and set the balancing target for all the others.
* The scan chains are stitched again by clock leaf after the tree, so that a
  shift path starts and ends on one leaf.

Figures from ``build/crabapple_psm/cts/cts.log`` and ``grt/grt.log``::

    clock balance clk round 0: 949 leaves from 219.1 to 359.4 ps against 359.4, 1179 delay buffers added
    clock balance clk round 1: 949 leaves from 336.5 to 373.3 ps against 359.4, 93 delay buffers added
    clock clk at SS: 10060 registers, insertion 336.8 to 376.8 ps (mean 357.9), skew 40.1 ps
    clock clk at FF: 10060 registers, insertion 214.8 to 252.7 ps (mean 234.6), skew 37.9 ps
    [INFO RSZ-0046] Found 1462 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3466 hold buffers.
    timing cts: setup WNS 14.7 ps TNS 0.0 ps at SS, hold WNS 5.8 ps TNS 0.0 ps at FF
    timing after global route: setup WNS -2.9 ps TNS -3.3 ps at SS, hold WNS -6.6 ps TNS -28.3 ps at FF
    [INFO RSZ-0032] Inserted 220 hold buffers.
    utilization: 54.6% of 31338 um2 core (cells 8278 um2, macros 8818 um2)
    timing grt: setup WNS 10.0 ps TNS 0.0 ps at SS, hold WNS 8.0 ps TNS 0.0 ps at FF

.. list-table::
   :header-rows: 1

   * - figure
     - r03 and r04
     - r05
   * - clk insertion at SS
     - 352.2 to 441.9 ps
     - 336.8 to 376.8 ps
   * - clk skew at SS
     - 89.7 ps
     - 40.1 ps
   * - hold endpoints after the tree
     - 6,454
     - 1,462
   * - hold buffers, tree and global route
     - 13,053
     - 3,686
   * - delay buffers of the balancing
     - none
     - 1,272
   * - setup WNS after global route
     - +8.7 ps
     - +10.0 ps
   * - hold WNS at FF after global route
     - +9.0 ps
     - +8.0 ps
   * - overflow
     - 0
     - 0
   * - instances after global route
     - 61,670
     - 56,388

Hold repair fell by a factor of 3.5, and the design has 5,300 fewer instances.
The global route has no overflow, with M2 at 47.7% of its derated capacity.

Open after this run: insertion (mean 358 ps) and skew (40 ps) still miss the
plan's 300 ps and 30 ps. The balancing target is the latest leaf that the
builder left (359.4 ps), and which leaf that is was not traced. The worst
setup skew pair (246 ps) runs from a search control flop to a register file
entry gate. These stay in ``signoff/pending`` as ``clock_report``.
