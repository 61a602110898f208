=======================================
r08: electrical and naming fixes at source
=======================================

The whole flow again from synthesis, with the fixes that r07 left to the final
stage or to an ECO moved to where each fault arises. Commits 51ea6e0 to
df22c36. r08a is the first tree of this run, stopped at global route.

The slew misses of r07
======================

The 20 pins over 200 ps at SS in the flow's own extraction of r07 (sign-off
named 27 with its own) fall into four groups. The global-route figures come
from the r07 global-route database with its placement estimate.

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 38

   * - group
     - global route
     - extracted
     - cause
   * - reset bypass gate ``_67983_`` (NAND2x1, 149 um, 3 pins)
     - 419 ps
     - 418 ps
     - under ``scan_mode``'s case analysis the gate drives a constant, and
       ``repair_design`` passed over the net. Freed in the flow, the same
       repair on the same database took it to 76 ps.
   * - scan outputs (``scan_out[2-5]``, ``[18]``, ``[19]`` and two of their
       load buffers)
     - 194 to 336 ps
     - 201 to 370 ps
     - the restitch after the tree moved each port onto the last flop's net,
       160 to 250 um away, and no repair ran on those nets afterwards
   * - vector queue clock pin
     - 222 ps
     - 216 ps
     - a BUFx4 beside the tree drives 122 um of wire to the macro
   * - short signal nets (an inverter on 49 um, scan shift nets of 65 to
       68 um from SDFHx1 flops, 8 pins)
     - 167 to 195 ps
     - 200 to 211 ps
     - detailed routing raised the slew by 8% (inverter) and by up to 21%
       (shift nets) over the estimate, over a limit that repair had met

Fixes in the flow
=================

* Every signal port gets a buffer at the floorplan, where its pin is placed
  (414 ports, ``rst_n`` and ``cfg_rst_n`` among them). Each scan chain starts
  and ends on a buffer beside its pins; a restitch moves only the buffers'
  inner pins, so no net keeps a port's name.
* ``scan_mode`` is freed from its case analysis in the flow from the stitch on,
  with every path from it cut.
* The macro clock buffers are BUFx12.
* ``repair_design`` runs after the tree with a 15% slew margin (placement
  estimate) and after global route with 20%, the last repair before the route,
  chosen from the 21% rise of the shift nets.
* Buffers inserted by the flow get names of their own, apart from their nets.
* The grid's M5 to M8 stacks keep seven cut rows (``-max_rows 7``), so they
  land on 0.534 um of M6 against the 0.64 um limit.
* The chain cut moves the last flop that is no synchronizer first stage to the
  end of a chain. r07's chain 23 ended on ``cfg_rdata[31]``, whose D comes from
  the other clock.
* The final stage no longer renames or narrows anything. On the databases of
  the tree and global route, no net carries another port's name and no
  instance a net's name.

The clock tree
==============

In r07 the latest registers sat behind nine stages: the trunk buffer (its net
113 um long), four tree levels to the clock gates, one of them a BUFx24 driving
12 gates over 198 um of bounding box (about 70 ps), the gate, and up to three
levels below it. The balancing target is the latest leaf, so every register
followed it. Where the leaves are late, the port registers of the input stream
stand along the north edge, so one leaf of 31 registers spans 139 um.

The attempt: SLVT buffers for the tree and trunk (the balancing delay buffers
stay LVT). Clusters of 50 sinks (r08a) changed nothing but filled 13 leaves
beyond the fanout limit of 32, so r08 keeps 30.

Figures from ``build/crabapple_psm/cts/cts.log`` and ``grt/grt.log``::

    clock balance clk round 0: 949 leaves from 197.5 to 328.6 ps against 328.6, 1379 delay buffers added
    clock clk at SS: 10060 registers, insertion 302.4 to 347.3 ps (mean 327.2), skew 44.8 ps
    clock clk at FF: 10060 registers, insertion 204.8 to 247.3 ps (mean 228.7), skew 42.5 ps
    hold repair: 1998 buffers
    timing cts: setup WNS 15.9 ps TNS 0.0 ps at SS, hold WNS 7.7 ps TNS 0.0 ps at FF
    timing after global route: setup WNS -12.2 ps TNS -97.7 ps at SS, hold WNS -32.1 ps TNS -372.7 ps at FF
    [INFO RSZ-0034] Found 28 slew violations.
    [INFO RSZ-0032] Inserted 598 hold buffers.
    timing grt: setup WNS 5.6 ps TNS 0.0 ps at SS, hold WNS 6.9 ps TNS 0.0 ps at FF

.. list-table::
   :header-rows: 1

   * - figure at the tree stage (placement estimate)
     - r05 (r07's tree)
     - r08a
     - r08
   * - balancing target at SS
     - 359.4 ps
     - 332.0 ps
     - 328.6 ps
   * - clk insertion at SS
     - 336.8 to 376.8 ps
     - 303.5 to 351.1 ps
     - 302.4 to 347.3 ps
   * - skew at SS / FF
     - 40.1 / 37.9 ps
     - 47.6 / 53.6 ps
     - 44.8 / 42.5 ps
   * - hold buffers, tree and global route
     - 3,686
     - 2,604
     - 2,596
   * - setup / hold after global route
     - +10.0 / +8.0 ps
     - +7.4 / +8.0 ps
     - +5.6 / +6.9 ps
   * - slew, capacitance and fanout misses after global route
     - 27 slew (seen only at sign-off)
     - 13 fanout
     - none

The mean insertion fell by 31 ps, still above the plan's 300 ps, and the skew
rose by 5 ps, since the SLVT tree and the LVT delay buffers scale apart between
the corners. Both targets stay missed, with the causes above: the long
top-level nets and the north-edge leaves.

Detailed route and ECO
======================

The detailed route (12 threads) took 2 h 5 min and ended with no violation
after eight passes (20,437, 3,481, 2,976, 85, 7, 3, 3, 0), with 494,797 um of
wire. On its own extraction the flow read setup +27.2 ps at SS and hold
-5.3 ps at FF (TNS -13.1 ps), all five misses on scan inputs (SI) of shift
paths in lane 5 and one realigner capture flop.

The ECO stage found no port without a buffer and no slew, capacitance or setup
miss, inserted 5 hold buffers and unrouted 10 nets. Its first route stopped on
DRT-1231 at a scan enable pin that the ECO had not touched
(``u_search.g_lane[1].u_lane.window_q[116]``), so the nets of that cell were
unrouted as well and the route started again.

The second route took one incremental pass (31 minutes, ending with 2,987
markers, 2,118 of them M1 spacing, all far from the 15 rerouted nets) and
DRC-mode passes (22, 7, 7, 0). The stage took 93 minutes in all. After it
the flow read setup +27.8 ps and hold -0.26 ps at FF on one other scan input,
``u_search.g_lane[3].u_lane.window_q[86]``: the repair had no margin, and the
DRC-mode passes redrew wires near that path.

Sign-off
========

``make signoff RECORD=1`` on the final database, with ``signoff run`` (42
minutes, 4 cores) beside the project's checks. Excerpts of the reports are in
``r08/`` (``scripts/signoff_excerpts.py``)::

    SIGNOFF FAIL crabapple_psm (not signed off): 25 passed; failed: slack, clocks, electrical; open: mutants;
    not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - r07
     - r08
   * - setup at SS, func
     - +24.9 ps
     - +27.8 ps
   * - hold at FF
     - +1.8 ps (func), -62.7 ps (shift, fixed in the constraints since)
     - -0.26 ps on one endpoint, both modes
   * - slew over 200 ps at SS
     - 27 pins
     - none
   * - ports without a buffer
     - 15
     - none
   * - clock slew at TT (60 ps)
     - pass
     - 7 pins at 68.3 ps
   * - clk at the flops, SS (own script)
     - 323 to 376 ps, mean 344, spread 52.7
     - 287 to 352 ps, mean 317, spread 64.6
   * - IR drop
     - 1.79%
     - 1.80%
   * - power, sustained workload
     - 63.4 mW
     - 65.5 mW
   * - placed cells
     - 51,772
     - 51,462
   * - SLVT share
     - 0.7%
     - 3.3%
   * - register file read port, worst
     - +177.7 ps
     - +258.5 ps

``electrical`` failed only because the pending rows for slew and port buffers
had nothing left under them; both rows are removed. ``slack`` failed on the
one hold miss above, and ``clocks`` on seven clock pins of one gated leaf of
the input unit (``clknet_3_2_0_u_input.g_luma_rows[1].first_clk``, an SLVT
BUFx24 driving 9 registers) at 68.3 ps of slew at TT against 60 ps; r07's LVT
tree passed, and that leaf was not analysed further. Both are listed in
``signoff/pending``. The project's own checks all passed but the clock report
(insertion and skew, listed): the scan shift simulation, the reset check, Vt
mix, the floorplan rules on the final database, utilization, the register file
ports, the integration checks of the views, and both groups of bad-input cases
(7 early and 12 final cases, each caught).

After this run the ECO stage repairs hold with a 3 ps margin. That change has
not been run.
