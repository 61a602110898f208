===================================================
r14: release 1.1, the edge flag as a functional ECO
===================================================

Release 1.1 adds EDGE_FLAG (bit 16 of ``SAD_THRESHOLD``) as an ECO on the final
database of release 1.0, rebuilt as run r13. The stages of 1.1
(``make edge-flag-views``) ran in a clean clone of commit d2757ef with the
locked limits beside it, on r13's database, and its views were committed at
8c82ff2. Its sign-off is ``signoff run signoff/crabapple_psm_edge_flag.toml
--record -j 8`` in that clone, beside the project's ``edge-flag-*`` checks, and
the release run followed at 17841b7. The patches and the estimate
are in ``eco/edge_flag/``.

The change
==========

Synthesis of the patched copy gave 11 more flops than release 1.0 (the nine of
the RTL and the two write-data bits of the bridge that 1.0 had removed as
unread). ``scripts/eco_cones.py`` found them by name and copied the input
cones of the 11 added registers and of the two changed ones
(``u_search.u_best.shot_flag`` and ``u_bridge.read_data_q[16]``), stopping at
nets that the old netlist already has.

Three ways of telling such a net were tried, in this order:

* By structure (the same cells down to the same registers). It copied 240
  cells, 138 of them the enable logic of ``u_input.edge_flag_q``, which the
  database holds but ABC had built afresh, and the patch missed setup by
  10.4 ps before repair. Not routed.
* By 1,024 random values with the same support. It copied 64 cells and was
  routed, signed off (below) and failed equivalence: ``u_input.edge_flag_q``
  took a band-start enable of 98 leaves that is true on 1 of the 1,024 values,
  like the old net it was matched to, which is not the same function.
* By the full truth table over a support of at most 16 leaves, with the
  random values only picking candidates. This is the run recorded here::

    eco_cones: 11 registers added, 2 changed, 162 cone cells, 183 leaves
    eco: 28 dead cells swept
    port buffers: cfg_wdata[16] buffered at 0.12 85.26
    eco: 190 instances new, resized or moved
    timing eco: setup WNS 6.6 ps TNS 0.0 ps at SS, hold WNS 3.7 ps TNS 0.0 ps at FF

Scan chains
-----------

Each new flop takes the clock net of the nearest register that the new netlist
clocks from the same net, and follows that register in its chain, so the shift
path between them stays on one clock leaf and needs no hold buffer. Chains 13,
19, 20, 21, 22 and 23 grew, the longest to 443 flops, and the shift simulation
passes on the final database of 1.1:

.. list-table::
   :header-rows: 1

   * - chain
     - flops (1.0, 1.1)
     - new flops
   * - 13
     - 438, 440
     - ``u_bridge.access_wdata_q[16]``, ``u_regs.edge_flag_q``
   * - 19
     - 438, 443
     - ``u_input.edge_flag_q``, ``u_input.edge_flag_tag_q[0]`` to ``[3]``
   * - 20
     - 438, 439
     - ``u_search.u_ctrl.edge_flag_q``
   * - 21
     - 438, 439
     - ``u_input.head_edge_flag_q``
   * - 22
     - 424, 425
     - ``u_input.skid_edge_flag_q``
   * - 23 (``cfg_clk``)
     - 65, 66
     - ``u_bridge.hold_wdata_q[16]``

The first try of this stage stopped its chain trace at a flop whose output net
had two repair buffers, one on the shift path, and found no chain for
``u_input.skid_edge_flag_q``. The trace now follows every buffered branch and
stops with an error where a chain can't be traced to its scan output.

The router's markers
====================

The ECO stage of release 1.0 met 2,000 to 3,000 markers after its incremental
pass, far from its change, in every run from r08 to r13 (r13)::

    [INFO DRT-0199]   Number of violations = 2131.
    Viol/Layer          M1     M2     M3     V3     M4
    Metal Spacing     1253    846      0      0      0

The first try of the 1.1 stage had the router write its markers after every
pass (``set_debug_level DRT report 1``), and its first pass met the same::

    [INFO DRT-0199]   Number of violations = 1941.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     M6
    Metal Spacing      532    745      0     34      0      4      0      3      1

1,258 of those 1,941 markers are M1 or M2 spacings of a clock net that carries
one of the tree's non-default rules (CTS_NDR_0 to CTS_NDR_99, on 709 nets),
against a supply rail, a cell pin or a signal. The rules double the spacing on
M1 to M5 (36 nm on M1 to M3, 48 nm on M4 and M5), but the clock routes on M4
to M7, so a clock net has only its pin landings on M1 and M2. The route writes
those landings with the TAPER mark, which gives them the default rule, and
that is why it ends clean. When the router reads the routing back it drops the
mark, and its checker then holds the landings to the double spacing. The KLayout
deck of sign-off reads them at the default spacing and passes them.

The fix is in ``flow/lib/functional_eco.tcl``: for the route of a change, the
rules take each of M1 to M3's own spacing, and get theirs back after it. With
it the first pass met 681 markers, 654 of them on nets that the ECO opened and
27 on other nets within 10 um of a new or resized cell, and none farther::

    clock rules: 300 layer rules take the layer's own spacing on M1, M2, M3
    [INFO DRT-0199]   Number of violations = 681.
    Viol/Layer          M2     V2     M3     V3     M4     V4     M5     M6
    Metal Spacing       19      0     28      0      4      0      3      1

.. list-table:: Markers after the incremental pass
   :header-rows: 1

   * - markers
     - rules as built
     - rules relaxed on M1 to M3
   * - all
     - 1,941
     - 681
   * - on a net under a tree rule
     - 1,279
     - 16
   * - on an opened net
     - 652
     - 654
   * - on other nets, within 10 um of a new or resized cell
     - 171
     - 27
   * - on other nets, farther
     - 1,118
     - 0

The DRC-mode passes then took it to 292, 2 and 0 violations. In the run
recorded here, with 162 cone cells, the first pass met 1,078 markers, 15 of
them on nets under a tree rule and 338 on the new nets, and the DRC-mode
passes took them to 468, 2 and 0. Most of the
remaining markers of the first pass (530 of 681) lie within 0.1 um of the
3.99 um worker grid, where the new routes cross from one worker to the next.

The change of the rules has a cost that the estimate did not foresee. The
router writes every net under a rule again, so 658 clock nets come out with the
same shapes, in another order and without the TAPER mark on their landings,
and sign-off counts them among the nets rerouted (below).

DRT-1231, which stopped the ECO routes of r08 to r11 at the scan enable pin of
``u_search.g_lane[1].u_lane.window_q[116]``, was not met in r12, r13 or here.
Its cause was not found.

Timing
======

The first routed version repaired setup with no margin on the placement
estimates of the new nets (+2.5 ps), and the route took 7.9 ps from them: the
flow's extraction read -5.4 ps at SS on the enable of ``u_input.g_raw[2]``'s
clock gate, whose driver gained loads from the new cone. The repair now keeps
a margin of 15 ps (five cells resized, four of them to another threshold
flavour).

.. list-table:: Flow's extraction, SS and FF
   :header-rows: 1

   * - figure
     - release 1.0 (r13)
     - 1.1, no margin
     - 1.1, 15 ps margin
   * - setup WNS at SS
     - +38.1 ps
     - -5.4 ps
     - +6.6 ps
   * - hold WNS at FF
     - +3.7 ps
     - +3.7 ps
     - +3.7 ps

Sign-off
========

``make signoff RECORD=1`` at commit 36d208c, on the first routed try (64 cone
cells, no setup margin), ended::

    SIGNOFF OPEN crabapple_psm (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF FAIL crabapple_psm_edge_flag (not signed off): 26 passed; failed: equiv, rtl; open: mutants, goals; not applicable: antenna, levels, faults, record

with 16 of 20 project checks passed (the clock reports as listed, and 1.1's
scan shift check, which could not read the netlist). The run recorded here,
at d2757ef with the views of 8c82ff2, gave::

    figures: bench_cycles_per_tile=174 synth_cells=43412 die_area_um2=32123 core_area_um2=31338 cell_area_um2=8092.7 wire_length_um=4.9687e+05 power_mw=64.967 period_ns=0.943 setup_slack_ns=0.00657 hold_slack_ns=0.003738 timed_endpoints=42866 exceptions=15 excepted_endpoints=250 max_delays_ns=0.943
    SIGNOFF FAIL crabapple_psm_edge_flag (not signed off): 28 passed; failed: goals; open: mutants; not applicable: antenna, levels, faults, record

``equiv`` proves the final netlist against the synthesized netlist of 1.1 on
all 10,136 registers, and ``rtl`` against the patched RTL. ``frozen`` passes
on pins, pin order, outline and placement, with the 28 swept gates as its only
exceptions, and the LEF of 1.1 equals release 1.0's byte for byte. Setup is
+6.6 ps at SS on the path of the first try (``u_input.word_slot_q[0]`` to
``u_input.g_raw[2]``'s clock gate enable), against +38.1 ps in release 1.0;
hold is +3.7 ps at FF, as in 1.0. The goals failed on cells added, cells
resized and nets rerouted (below); the first two had no pending row when the
run started and the third had the figure of the first try. Excerpts of the
reports are in ``r14/``.

Of the project's checks of 1.1, 7 of 8 passed: scan shift (24 chains of at
most 443 flops), reset, Vt mix (3.3% SLVT, 1,673 of 50,673), floorplan rules,
utilization, register file ports (+249.5 ps, lane 6) and the integration
checks of the views. The clock report missed as release 1.0's does (263.8 to
312.6 ps at the flops, spread 48.8 ps).

Estimate and result
===================

.. list-table:: The frozen figures of sign-off against the estimate made before the first routed run
   :header-rows: 1

   * - figure
     - estimate
     - goal
     - result
   * - cells added
     - 87
     - 174
     - 185
   * - cells removed
     - 28
     - 56
     - 28
   * - cells resized
     - 0
     - 0
     - 5
   * - cells moved
     - 0
     - 0
     - 0
   * - nets rerouted
     - 223
     - 446
     - 1,450

The estimate was made with the random-value match, which equivalence later
showed to be unsound. The sound search copies 162 cells where that one copied
64, so cells added overran the estimate, and the 15 ps margin resized cells
that the estimate did not foresee. The goals were not moved after the run.

What failed or went unchecked
=============================

* The first routed version failed ``equiv`` and ``rtl`` on
  ``u_input.edge_flag_q`` (above), and its scan shift check could not read the
  netlist: the new flops' nets had unescaped brackets, which the netlist writer
  turns into bits of a 17-bit vector. The nets now take escaped names.
* The release run of 1.1, ``signoff run --release`` from a clean clone of
  17841b7 with the locked limits beside it, on this build, passed ``lock`` and
  ``record`` and printed::

      SIGNOFF FAIL crabapple_psm_edge_flag (not signed off): 29 passed; failed: mutants, goals; not applicable: antenna, levels, faults

  In release mode the pending rows do not count, so mutants and the goals fail. The whole
  ``make signoff`` at the final commit was not run again after the first
  try: release 1.0's sign-off there is the one at 36d208c on the same
  database, and 1.1's stages, sign-off and checks ran as above.
* Whether the first pass's remaining markers on the worker grid are artefacts
  of the router's initial-route mode was not traced further.
