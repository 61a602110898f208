=========================
r07: first whole sign-off
=========================

``make signoff RECORD=1`` at commit ab4804e: the final stage on the routed
database of r06 (no ECO), the hand-off views, and ``signoff run`` over every
check in both modes (``func``, ``shift``) at SS, TT and FF. The run took 52
minutes on 4 cores, and it wrote ``runs/signoff.csv``.

Verdict::

    SIGNOFF FAIL crabapple_psm (not signed off): 25 passed; failed: slack, electrical; open: mutants;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

The final stage first renamed 15 nets and 444 buffers whose names clashed in
Verilog, narrowed the grid's M5 to M8 via stacks on M6 (2,310 vias, 770 M6
shapes), and placed 96,350 decap and filler cells.

Worst paths (``build/signoff/crabapple_psm/timing/MODE/CORNER/setup.rpt`` and
``hold.rpt``):

.. list-table::
   :header-rows: 1
   :widths: 8 6 8 10 68

   * - mode
     - corner
     - check
     - slack (ps)
     - path
   * - func
     - SS
     - setup
     - +24.9
     - ``u_search.u_ctrl.load_shot_q[1]`` to the clock gate ``load_issue_clock_gate``
   * - func
     - FF
     - hold
     - +1.8
     - ``u_input.g_raw[3].low_q[105]`` to ``u_input.threshold_tag_q[6]``
   * - func
     - SS
     - hold
     - +10.1
     - ``scan_in[7]`` to ``u_realign.merge_odd_blue_q[0]``
   * - func
     - TT
     - setup / hold
     - +186.6 / +5.8
     - ``m_axis_tready`` to the output clock gate / within ``u_input``
   * - shift
     - SS, TT, FF
     - setup
     - +811.4, +853.5, +876.5
     - ``u_bridge.ack_level_q`` to ``u_bridge.u_ack_sync.meta_q``
   * - shift
     - SS, TT, FF
     - hold
     - -91.7, -74.7, -62.7
     - ``rst_n`` to ``u_rst_sync.meta_q`` (and ``cfg_rst_n`` to
       ``u_cfg_rst_sync.meta_q``, -25.0 at SS)

Other figures from ``build/signoff/crabapple_psm/report.json``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - drc
     - 0 markers beyond the rules that stock blocks break (22,294 stock markers
       in 13 rules), on 66 of the die's 330 windows of 10 um
   * - lvs, routing
     - pass; 0 router violations, 482,452 um of signal wire, 564,349 vias
   * - power
     - 63.4 mW on ``test=workload`` (43.5 mW of it the SRAMs at the
       specification's figures, 8.1 mW clock, 1.0 mW leakage)
   * - ir
     - 1.79% (12.5 mV) worst static drop, fed at the 10 M9 pin straps of each
       net; limit 3%
   * - clocks
     - pass; mean ``clk`` arrival 344 ps at SS, skew 52.7 ps, port registers
       within 25.5 ps of the mean
   * - electrical
     - slew: 27 pins over 200 ps at SS, worst 418.6 ps at ``_68851_/A1``
       (driven by ``_67983_``), then ``scan_out[5]`` (385 ps) and other scan
       outputs; port buffers: 15 ports reach logic with no buffer
       (``rst_n``, ``cfg_rst_n`` and 13 scan outputs)
   * - equiv, rtl, structure, crossings, gatesim
     - pass (the final netlist with ``scan_en`` and ``scan_mode`` at 0)
   * - bench, coverage, mutants
     - 16 of 16, 100% lines and 98.9% branches, mutants 25 of 30 (open,
       listed) and 18 of 20
   * - placement, size
     - 51,772 placed cells without fill and taps, 8,143 um2, 54.6% of the core

Causes of the failures, as read from the reports:

* The shift-mode hold misses are on the two reset pins into the first stage of
  their synchronizers. The shift constraints timed the resets as synchronous
  inputs with a minimum input delay of 0, and nothing cut hold to those stages
  as the mission-mode constraints do. In shift mode the tester holds both resets
  inactive and ``scan_mode`` bypasses the synchronizers, so the capture is
  unused. The shift constraints now cut hold from the reset pins to those two
  stages, with that reason (after this run).
* The 13 scan outputs without a buffer are the chain ends that the leaf-order
  restitch after the tree moved to the last flop's net. The old buffers stayed
  on the net that kept the port's name, which the final stage now renames. The
  same flops then drive the port wires unbuffered, which also gives the scan
  outputs' slew misses. The two reset inputs never had a buffer.
* The other slew misses lie on nets that no repair saw after detailed
  routing, since the flow's last ``repair_design`` runs after global route. The
  ECO's repair on the extracted wires found 10 and then 7 slew violations at its
  own corner; which of sign-off's 27 pins those cover was not checked.

The project's own checks in the same ``make signoff`` passed for the scan shift
(24 chains, lengths 438, 424 and 65, parities as traced), the four-state reset
check, the Vt mix (0.7% SLVT), utilization (47.8% at the frozen outline) and
the read-port slack (+177.7 ps worst, lane 1). The clock report missed its
three targets at SS::

    clk insertion at the flops (max)              375.8 ps  below 300.0 ps  MISS
    clk skew at the flops (max - min)              52.7 ps  below  30.0 ps  MISS
    clk insertion at the SRAM clock pins (max)    313.7 ps  below 300.0 ps  MISS

The cell count could not read the final netlist, whose instance lines carry
their first pin (OpenROAD's format, not Yosys's): it failed as it must, and now
reads both (41,360 logic cells of 51,779). The floorplan check crashed on the
routed database, where it read wires through a method that this OpenROAD lacks;
it now walks the wire paths, and its port-register rule then fails on 286
ports, because the walk follows three cells and the hold-buffer chains on the
inputs are longer. ``make signoff`` now runs it on the placed database, as CI
does.

Both groups of bad-input cases were caught on this run's databases (8 of 8
early, 3 of 3 on the final database, where the clean scan shift passes and a
scan flop clocked from a tie fails it). ``make signoff`` ended with 7 steps
passed and 4 failed: the sign-off run, the floorplan check and the cell count
as above, and the clock report.

After the run, the shift constraints were corrected as described above, and
``signoff run --only slack,exceptions,constrained,sdc`` with them passed all
four (36, 3, 19 and 21 items; hold in shift mode +1.8 ps worst, at FF; 15
exceptions on 246 endpoints). ``runs/signoff.csv`` holds the figures of r07,
with those of slack, exceptions and constrained renewed by ``--record`` runs
on the corrected constraints.

The slew and port-buffer misses are for the ECO stage (r07a and r07b), which
buffers bare ports and repairs slew and hold on a SPEF read whole. It has not
completed a run yet.
