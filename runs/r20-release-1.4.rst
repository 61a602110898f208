==============================================
r20: release 1.4, the register port's fields
==============================================

Run r20 lays out release 1.4, release 1.3 with the register port mend of
``eco/cfg_hold/``, and signs it off. It is a new run from an empty build, at
the flow of commit 0884d23, made by make at 8 threads (12 for the route
and the ECO) on 15 cores.

Why a new run
=============

Releases 1.0 to 1.3 load the held address, write enable and write data one
``cfg_clk`` edge after the port register takes the rise of ``cfg_req``. A
request cut by a ``cfg_clk`` reset in its first cycle then performs what the
reset host drives at that later edge. The mend enables the hold registers'
clock gate at the edge that takes the request (``take`` in place of
``start``), a change of two gates and no register.

An ECO would patch release 1.3's final database. That database, and those of
releases 1.0 and 1.1 that it is built from, were not on the machine when this
run started, and making them again means routing 1.0, 1.1 and 1.3 from an
empty build (about 5.5 hours, run records r17 and r19). A new run of the
mended function reaches a routed database in about four hours: release 1.0's
stages from synthesis to global route place it on 1.0's floorplan, and
release 1.3's stages strip that database to its placed logic cells and build
the clock network, hold repair, route and ECO on it. The netlist carries the
edge flag from synthesis, so release 1.1's ECO stage is not used.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synth
     - 44 s
     - 43,451 cells (sign-off's ``synth_cells``)
   * - floorplan, pdn
     - 21 s, 16 s
     - release 1.0's floorplan
   * - place
     - 305 s
     - placed
   * - stitch
     - 47 s
     - 24 chains of 66 to 438 flops
   * - cts, grt (release 1.0's)
     - 449 s, 258 s
     - the start of release 1.3's stages
   * - balanced-cts
     - 617 s
     - skew 31.5 ps at SS, 459 hold buffers
   * - balanced-grt
     - 443 s (first), 515 s (with the bound)
     - skew 44.4 ps, setup +3.6 ps, hold +1.9 ps
   * - balanced-route
     - 3,336 s
     - setup +27.3 ps, hold -4.8 ps at FF
   * - balanced-eco
     - 2,548 s
     - 27 hold buffers, 146 flavour swaps, hold -0.1 ps
   * - balanced-hold-eco
     - 1,141 s
     - 2 hold buffers, hold +1.2 ps
   * - balanced-final
     - 145 s
     - fill, picture
   * - balanced-views
     - 190 s
     - LEF, Liberty, netlist, SPEF, SDC

Synthesis of the mended copy gives 43,458 cells in Yosys's count and 43,451
in sign-off's ``synth_cells`` (release 1.1's synthesized netlist: 43,412), with the hold gate's enable now ``u_bridge.take``.
Release 1.0's global route stage ended at setup +6.5 ps at SS and hold
+7.9 ps at FF on the new placement, with 24 chains of 66 to 438 flops.

Release 1.3's tree stage removed 1.0's tree (2,839 buffers and 631 dummy
loads) and its hold buffers, kept the 96 clock gates and 10,143 sinks, and
built 488 leaf buffers, 251 gate copies and the upper tree. 24 clock gates
keep a smaller size for want of room beside their held neighbours (19 and 242
copies on release 1.1's placement, run r18)::

    clock clk at SS: 10070 registers, insertion 245.1 to 276.7 ps (mean 257.3), skew 31.5 ps
    clock clk at FF: 10070 registers, insertion 162.7 to 188.0 ps (mean 175.5), skew 25.3 ps
    hold repair: 459 buffers
    timing cts: setup WNS 30.0 ps TNS 0.0 ps at SS, hold WNS 3.0 ps TNS 0.0 ps at FF

Two tries
=========

The run was made twice from an empty build. The first try, at the flow of
commit 262d5c6, was cut off by a shutdown of the machine during its ECO
stage's detailed route, and its build was lost with it. The second try, at
the flow of commit 307f7e8, is the run that this record gives and that
release 1.4 is. Both ran the same stages from synthesis to the global route
stage's balance on the same inputs at the same thread counts, and their logs
agree line for line as far as they were compared (the tree stage's figures
below and the balance's slew line). What the first try showed beyond that
point is in the sections The first try and Clock slew on the routes to the
router.

The global route stage's balance::

    clock clk at SS: 10070 registers, insertion 253.2 to 287.8 ps (mean 269.0), skew 34.6 ps   (after the global route)
    clock slew on global-route wires: register clock pins worst 75.7 ps at SS, 849 over 45 ps
    clock slew after balance on global-route wires: register clock pins worst 53.0 ps at SS, 45 over 45 ps

The first try
=============

Its first route ran release 1.3's route stage unchanged, with the clock rule
on all 1,180 ruled clock nets. It reached 80% of its first iteration after
33 min with 14,315 violations, where release 1.3's whole first iteration had
taken 21:53 (run r19), and was stopped there (log lines)::

    Completing 60% with 10612 violations.
    elapsed time = 00:21:03, memory = 18083.66 (MB).
    Completing 80% with 14315 violations.
    elapsed time = 00:32:55, memory = 20482.22 (MB).

r19's trial had shown the rule on the leaf nets to be the cause of the slow
route of 1.3 (44 min against 94). The route stage of 1.4 now takes the rule
off the leaf nets whose register clock pins all read 45 ps or less at SS on
the global route stage's wires, and keeps it on the upper tree, the gate nets
and the other leaves (``LEAF_RULE_BOUND``, ``flow/lib/leaf_rule.tcl``). On the
first try's global route database::

    leaf rule: taken off 560 leaf nets, kept on 620 clock nets (15 leaf nets with a register clock pin over 45.0 ps, worst 64.5 ps at SS)

Its second route's detailed route took 94:32, as long as release 1.3's with
the rule on every leaf net (r19, 94 min), and the stage 5,896 s, on a
machine that ran other jobs beside it. Its iterations took 26:19, 38:28,
17:18, 10:23, 0:56, 0:13, 0:07 and 0:44, with 21,210, 4,053, 2,952, 65, 5,
4, 4 and 0 violations, and the route read setup +32.6 ps at SS and hold
-4.1 ps at FF. Its ECO stage's flavour trim made 94, 18, 5 and 4 swaps, and
its check on the route's extraction read::

    clock slew on the extracted wires: worst 65.2 ps at SS, 31 pins over 50 ps

with register clock pins of ``u_search.u_ctrl.reference_row_q`` up to
62.7 ps at SS. The machine was shut down during that stage's detailed route.

Clock slew on the routes to the router
======================================

The slow leaf was traced on the second try's global route database, whose
stages up to that point had the first try's inputs. The global route stage
balances the tree on incremental routes in one session, and a second
session reads the balanced database, routes the whole design afresh and
repairs it; the router follows that second session's routes. The leaf of
``reference_row_q`` (``clk_leaf_255_net12625``, a BUFx16f and 23 registers)
read 30.0 to 40.3 ps at SS on the balance's routes and 29.2 to 64.5 ps on the
repair's, with the same capacitance (19.0 and 19.3 fF in the two SPEF files)
on another tree: its farthest Elmore delay was 11.8 ps on the first and
25.9 ps on the second (``runs/r20/elmore.py`` on the net's SPEF sections).
Over the whole design, 148 register clock pins read over 45 ps at SS on the
repair's routes, against 45 after the balance.

From commit 307f7e8 the repair session bounds the register clock pins again
on its own routes, after its last resizer command, in the way of the balance
(a driver a step stronger where the tree stage left it free, else the net
split; each pass ends with an incremental route), holds the clock network in
place around the changes, and writes the clock snapshot again. The second
try's global route stage::

    timing after global route of the balanced tree: setup WNS 8.4 ps TNS 0.0 ps at SS, hold WNS -11.3 ps TNS -49.8 ps at FF
    repair after global route: 62 cells added
    clock slew on the routes of the repair: register clock pins worst 66.0 ps at SS, 148 over 45 ps; all clock sink pins worst 72.1 ps, 227 over 45 ps
    clock slew round 0: worst 66.0 ps (clk_leaf_255_net12625), 21 drivers made stronger or split against 45.0 ps
    clock slew round 1: worst 64.3 ps (clk_leaf_255_net12625), 7 drivers made stronger or split against 45.0 ps
    clock slew round 0: worst 53.3 ps (clk_leaf_220_net12590), 6 drivers made stronger or split against 45.0 ps
    clock slew round 1: worst 50.8 ps (clk_leaf_220_net12590), 3 drivers made stronger or split against 45.0 ps
    clock slew round 0: worst 53.3 ps (clk_leaf_220_net12590), 4 drivers made stronger or split against 45.0 ps
    clock slew round 1: worst 50.8 ps (clk_leaf_220_net12590), 1 drivers made stronger or split against 45.0 ps
    clock slew on the routes to the router: register clock pins worst 53.3 ps at SS, 22 over 45 ps; all clock sink pins worst 72.1 ps, 111 over 45 ps
    clock snapshot: 1185 cells, 1187 nets in build/cfg_hold/grt/clock_network.txt
    clock clk at SS: 10070 registers, insertion 252.7 to 297.1 ps (mean 270.2), skew 44.4 ps
    clock clk at FF: 10070 registers, insertion 169.3 to 206.0 ps (mean 185.8), skew 36.7 ps
    timing grt: setup WNS 3.6 ps TNS 0.0 ps at SS, hold WNS 1.9 ps TNS 0.0 ps at FF

The bound split seven nets (among them the leaf of ``reference_row_q``, 11 of
its 23 registers to a copy of its driver, now a BUFx24) and made other
drivers a step stronger; the snapshot has seven more clock cells than the
balance's (1,185 against 1,178). The fresh global route left no overflow
(20.6% of the resources used).

The leaf of ``clk_leaf_220_net12590`` stays at 53.3 ps: its driver is sized
up in each pass and takes its size back for want of room, so the bound
neither grows nor splits it. Global-route wires at SS read at least 0.99
times sign-off's TT figure at every register clock pin over 40 ps in run r19.

Estimates before the route
==========================

``make cfg-hold-estimates`` on the second try's global route database,
against the first try's estimates (on its global route database, before the
bound on the routes to the router), r19's estimates of release 1.3 and the
final figures:

.. list-table::
   :header-rows: 1

   * - figure
     - estimate (r20, second try)
     - estimate (r20, first try)
     - estimate of 1.3 (r19)
     - r20 final and sign-off
   * - insertion at the flops, SS
     - 251.3 to 295.8 ps (mean 268.7)
     - 251.3 to 295.8 ps (mean 268.6)
     - 259.4 to 301.2 ps (mean 278.6)
     - 228.3 to 272.2 ps (mean 245.9)
   * - skew at the flops, SS
     - 44.5 ps
     - 44.5 ps
     - 41.7 ps
     - 44.0 ps
   * - SRAM clock pins, SS
     - 205.6 to 221.7 ps
     - 205.6 to 221.7 ps
     - 212.3 to 227.1 ps
     - 186.2 to 201.2 ps
   * - register clock pin slew, TT
     - 47.6 ps (0 pins over 60 ps)
     - 61.4 ps (3 pins over 60 ps, all ``u_search.u_ctrl.reference_row_q``)
     - 51.2 ps
     - 45.2 ps (sign-off, 0 pins over 60 ps)
   * - hold at FF and TT
     - met (+1.6 and +8.6 ps)
     - met (+1.9 and +8.6 ps)
     - met (+2.1 and +7.7 ps)
     - met (+1.2 and +7.1 ps, sign-off)
   * - hold buffers
     - 502
     - 502
     - 423
     - 579
   * - clock network at TT, default activity
     - 5.41 mW of 76.19 mW
     - 5.36 mW of 76.15 mW
     - 5.53 mW of 73.98 mW
     - 4.78 mW of 59.81 mW (sign-off, at the workload)

The route was started with hold met at FF and TT on global-route wires, no
overflow and no register clock pin over 60 ps at TT there.

The route
=========

The route stage of the second try::

    leaf rule: taken off 578 leaf nets, kept on 609 clock nets (4 leaf nets with a register clock pin over 45.0 ps, worst 52.0 ps at SS)

Its detailed route took 53:08 and the stage 3,336 s, with a clean clone's CI
run (at lower priority) beside its first two iterations. The iterations took
11:07, 19:52, 12:57, 6:37, 0:55, 0:13 and 1:24, with 21,488, 3,744, 3,000,
92, 5, 5 and 0 violations. The first try's route of the same stage on its
own global route database took 94:32 beside other jobs, so the two times do
not compare the databases alone::

    timing route: setup WNS 27.3 ps TNS 0.0 ps at SS, hold WNS -4.8 ps TNS -68.6 ps at FF

The ECO
=======

The ECO stage (2,548 s) on the route's extraction::

    timing routed: setup WNS 27.3 ps TNS 0.0 ps at SS, hold WNS -4.8 ps TNS -68.6 ps at FF
    clock clk at SS: 10070 registers, insertion 224.3 to 271.8 ps (mean 245.1), skew 47.5 ps
    flavour trim clk SS round 0: 577 leaves from 226.3 to 267.3 ps, target 249.6, 101 swaps
    flavour trim clk SS round 1: 577 leaves from 228.4 to 266.9 ps, target 249.3, 24 swaps
    flavour trim clk SS round 2: 577 leaves from 228.4 to 266.9 ps, target 249.4, 10 swaps
    flavour trim clk SS round 3: 577 leaves from 228.4 to 266.9 ps, target 249.3, 11 swaps
    clock clk at SS: 10070 registers, insertion 228.1 to 271.3 ps (mean 245.4), skew 43.3 ps
    clock clk at FF: 10070 registers, insertion 151.0 to 186.7 ps (mean 168.3), skew 35.7 ps
    timing after flavour trim: setup WNS 20.1 ps TNS 0.0 ps at SS, hold WNS -4.8 ps TNS -68.6 ps at FF
    clock slew on the extracted wires: worst 65.2 ps at SS, 18 pins over 50 ps
    [INFO RSZ-0032] Inserted 27 hold buffers.
    eco: 190 instances new or resized by repair
    eco: 359 nets unrouted around 190 new or resized instances
    eco route: 0 violations
    timing eco: setup WNS 20.2 ps TNS 0.0 ps at SS, hold WNS -0.1 ps TNS -0.1 ps at FF

Of the 18 clock pins over 50 ps at SS (``build/cfg_hold/eco/clock_slew_over.txt``),
17 are inputs of leaf and tree buffers (the worst, 65.2 ps, the input of a
copy of ``clk_leaf_20112571``) and one is a register clock pin,
``u_search.u_rf.g_entry[1].entry_q[87]`` at 50.3 ps. The first try's check
had read register clock pins up to 62.7 ps there. The ECO's detailed route
took passes of 16:00, 15:29, 4:42, 0:08, 0:00 and 0:22 with 1,613, 781, 12,
1, 1 and 0 markers.

The hold ECO
============

The ECO's route left one scan shift hop across two leaves at -0.1 ps at FF
on its own extraction, from
``u_search.u_ctrl.g_reference[1].reference_pair_q[159]`` (QN) to
``u_search.u_rf.g_entry[11].entry_q[23]`` (SI). ``signoff run --only slack``
on the final database made from the ECO's (build of commit 307f7e8's flow,
``--out build/signoff-r20-slack``) read it as the one miss::

    fail hold/func/FF: -6.6e-05 ns (at least 0), u_search.u_ctrl.g_reference[1].reference_pair_q[159]$_DFF_P_/QN to u_search.u_rf.g_entry[11].entry_q[23]$_DFF_P_/SI; 1 of 21496 endpoints miss, by 6.6e-05 ns in all
    fail hold/shift/FF: -6.6e-05 ns (at least 0), u_search.u_ctrl.g_reference[1].reference_pair_q[159]$_DFF_P_/QN to u_search.u_rf.g_entry[11].entry_q[23]$_DFF_P_/SI; 1 of 32000 endpoints miss, by 6.6e-05 ns in all

Release 1.4 therefore has a hold ECO stage after the ECO
(``flow/crabapple_psm/hold_eco.tcl``, ``make cfg-hold-hold-eco``): hold repair
alone on the ECO's extraction, with the same margin of 3 ps and hold cells,
the routed cells held in place and size, and a route of the new buffers'
nets. The final stage starts from its database::

    timing routed: setup WNS 20.2 ps TNS 0.0 ps at SS, hold WNS -0.1 ps TNS -0.1 ps at FF
    [INFO RSZ-0046] Found 4 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2 hold buffers.
    hold eco: 3 instances new or resized by repair
    hold eco: 6 nets unrouted around 3 new or resized instances
    hold eco route: 0 violations
    timing hold_eco: setup WNS 20.2 ps TNS 0.0 ps at SS, hold WNS 1.2 ps TNS 0.0 ps at FF

Its detailed route took a first pass of 14:22 with 14 markers and cleared
them in the passes after it, and the stage 1,141 s: the router's pass over
the whole die costs about the same for 6 open nets as for 359.

The final stage (145 s) added fill only and drew the layout picture
(``doc/images/crabapple_psm_cfg_hold_routed.png``), and the views stage
(190 s) wrote the LEF, the SS and FF Liberty, the netlist, SPEF and SDC, one
OpenROAD session a corner. The LEF equals release 1.0's byte for byte; the
Liberty files are committed as ``views/crabapple_psm_cfg_hold_SS.lib`` and
``_FF.lib``.

Sign-off
========

``make signoff RECORD=1`` on this build (commit 0884d23's flow; the commits
after it change records and documents only) printed::

    SIGNOFF OPEN crabapple_psm_cfg_hold (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record

It wrote 1.4's row of ``runs/signoff.csv``. Its figures:

* ``slack`` passed in both modes at SS, TT and FF: setup +20.2 ps at SS
  (``u_input.sum_shot_q[0]`` to ``u_input.word_q[108]``), hold +6.4 ps at SS
  and +7.1 ps at TT (``scan_in[9]`` to ``u_search.u_rf.g_entry[11].entry_q[116]``)
  and +1.2 ps at FF (``u_input.g_raw[3].low_q[36]`` to the write data of
  ``u_shot_3``).
* ``clocks`` passed: the worst register clock pin at 45.2 ps at TT
  (``u_search.u_rf.g_entry[1].entry_q[87]``), none over 60 ps, and the port
  registers of ``clk`` within 19.7 ps of the mean arrival at SS (at most
  47.2 ps).
* ``goals`` passed: ``clock_power_mw`` 4.78 (at most 5.5) and ``power_mw``
  59.81 (at most 61.5).
* ``bench`` passed 16 of 16 items with its 12 runs, ``test=cfg_reset`` with
  the 30 cut requests among them; ``coverage`` 100% of lines and 98.9% of
  branches.
* ``drc``, ``lvs``, ``equiv`` (against 1.4's synthesized netlist), ``gatesim``,
  ``crossings``, ``rebuilt``, ``lock``, ``ir`` (1.35% on VDD, 1.80% on VSS)
  and the rest passed; ``frozen`` freezes nothing, since the placement is new.
* ``mutants`` is open at 25 of 30 (83%, bar 85%), the survivors of release
  1.1, in its row of ``signoff/pending``.

Excerpts of its reports are in ``runs/r20/`` (timing, slew, IR and summary,
``scripts/signoff_excerpts.py``).

``signoff run signoff/crabapple_psm_cfg_hold.toml --release`` from a clean
clone of commit 5e1d667 with the lock beside it, on the same build (4 jobs,
29 min), printed::

    SIGNOFF FAIL crabapple_psm_cfg_hold (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, levels, faults

It passed ``lock``, ``record`` (16 of 16), ``rebuilt``, ``slack``, ``clocks``
and ``goals``.

``scan_en`` in the shift mode
=============================

The shift mode leaves ``scan_en`` free with an input delay of 40% of the
5 ns period on each shift clock. In sign-off's shift timing
(``timing/shift/CORNER/sta.tsv``, the rows whose start is ``scan_en``) it
starts 10,504 hold paths and 21,008 setup paths (one for each clock's copy):

.. list-table::
   :header-rows: 1

   * - corner
     - worst setup slack
     - worst hold slack
   * - SS
     - +2,294.6 ps (``u_search_u_rf_g_entry_10__u_gate_u_icg_clone_0/SE``)
     - +91.2 ps (``u_search.g_lane[0].u_lane.window_q[136]/SE``)
   * - TT
     - +2,443.6 ps (``u_input.g_raw[3].u_high_gate.u_icg/SE``)
     - +64.8 ps (``u_search.g_lane[0].u_lane.window_q[136]/SE``)
   * - FF
     - +2,523.1 ps (``u_input.g_raw[3].u_high_gate.u_icg/SE``)
     - +50.3 ps (``u_search.g_lane[1].u_lane.window_q[20]/SE``)

``runs/r20/scan_en_timing.tcl`` gave the same paths within 8 ps in the
flow's own session (+2,301.6 and +83.1 ps at SS, +2,525.1 and +50.4 ps at
FF), while that session read the worst hold of the whole shift mode at SS
8 ps lower than sign-off did (-1.8 against +6.4 ps, a scan input); the figures
above are sign-off's.

The project's checks on the final database
==========================================

``cfg-hold-scan-check`` (24 chains of at most 438 flops shift with the
traced length and parity), ``cfg-hold-reset-check`` (1.4's patched RTL),
``cfg-hold-vt-mix`` (296 SLVT of 47,259 cells, 0.6%),
``cfg-hold-check-final`` (every floorplan rule, the chains at 24 of at most
450), ``cfg-hold-utilization``, ``cfg-hold-rf-port-slack``,
``cfg-hold-views-check`` (8 of 8), ``cfg-hold-hold-buffers`` (579 of at most
1,000: 578 HB4xp67 and one BUFx2), ``cfg-hold-clock-frozen`` (the global
route, ECO, hold ECO and final databases equal to the snapshot of the
global route stage, 1,185 cells and 1,187 nets) and
``cfg-hold-check-faults-final`` passed. Three missed, each a row of
``signoff/pending``::

    clk      flops             10070    228.3    245.9    272.2     44.0
    clk      SRAM clock pins       7    186.2    195.2    201.2     15.0
    cfg_clk  flops                66     81.5     91.6     96.6     15.2
    clk skew at the flops (max - min)              44.0 ps  below  30.0 ps  MISS
    ECO MARKERS FAIL: 34 markers farther than 10 um from every change, on nets not opened
    ECO MARKERS FAIL: 3 markers farther than 10 um from every change, on nets not opened

The second marker line is the ECO's route (1,613 markers in its first pass,
1,421 on opened nets, 158 within 10 um of a change), the third the hold
ECO's (14 markers, 11 on its 6 opened nets); their far markers are described
in their rows.

Register file ports
===================

``cfg-hold-rf-port-slack`` on the final database and SPEF at SS, each read
port found by the address registers in its fan-in::

    lane  address registers                    slack_ps  cells   area_um2
    0     u_search.u_rf.read_addr_q (8)           248.0    752      98.90
    1     u_search.u_rf.read_addr_q (8)           291.8    714      94.16
    2     u_search.u_rf.read_addr_q (8)           302.5    702      93.05
    3     u_search.u_rf.read_addr_q (8)           288.3    793      98.84
    4     u_search.u_rf.read_addr_q (8)           235.3    778      96.49
    5     u_search.u_rf.read_addr_q (8)           273.9    727      94.30
    6     u_search.u_rf.read_addr_q (8)           252.4    828     103.21
    rf_port_check: PASS, worst slack 235.3 ps (lane 4)

Run times
=========

At 8 threads (12 for the route and the two ECOs) on 15 cores: the stages of
the table above, 2 h 41 min in all, with a clean clone's CI run beside the
first 22 minutes of the route; the sign-off lanes of ``make signoff``
31 min (``signoff run`` 1,828 s, the project's checks beside it). The
detailed routes took 53:08 (route), about 37 min (ECO) and 14:52 (hold ECO).

Not checked
===========

* ``make signoff`` has not been run as one command from an empty build at
  this commit; the stages ran in several makes, and the global route stage
  twice, its second run with the bound on the routes to the router.
* The first try's figures after its global route stage's balance (its route,
  ECO and slew reading) come from logs that were lost with its build and are
  quoted as they were read during the run.

Scripts of this run
===================

* ``runs/r20/elmore.py`` (the Elmore delay of a leaf from its SPEF section),
  run on the sections of ``clk_leaf_255_net12625`` in
  ``build/cfg_hold/grt/balanced_SS.spef`` (the balance's routes) and in
  ``repaired_SS.spef`` of the global route stage's run before the bound. The
  sections are build output and are not committed; the second file was
  written again by the stage's run with the bound, so the 25.9 ps figure can
  no longer be made from the build.
* ``runs/r20/scan_en_timing.tcl`` (``scan_en``'s worst paths per clock in the
  flow's session). Neither is run by make.

