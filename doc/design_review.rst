============================
Crabapple-PSM design review
============================

The plan was reviewed before any design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it step by step, recomputed its budgets, and reported only faults that
they could show with a failing case. Those are DR-1 to DR-9. A second reading of
the fixed plan found DR-10 to DR-13. The plan was fixed for each finding, and
the design specification and the interface specification state the result.
The results below are those of the sign-off run r07 (commit ab4804e), in which
every bench run named here passed on the RTL and on both netlists.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - id
     - failing case
     - severity
     - fix
     - test or run that covers it
   * - DR-1
     - Slot credits taken from tile arithmetic break at band changes, because a
       band of N tiles has N+1 blocks. With global block numbers and N = 2 the
       pipeline deadlocks in band 3 (block 10 waits for tile 6, which needs
       block 10). With numbers restarting at each band and N = 8, block 2 of the
       next band overwrites block 7 while tile 7 is still to be realigned.
     - serious
     - One global block counter picks the slot. Each slot has a raw and a luma
       busy bit, set at load and cleared by the last tile that reads the block.
       The last tile of a band also frees the last block of the band.
     - ``test=bands`` (bands of 1, 2 and 8 tiles, at least three bands, every
       output beat compared with the model), ``test=workload``
   * - DR-2
     - Block 1 of a new band can only take the slot of block N-2 of the old
       band, freed about 128 cycles into the last search of the old band, and
       then needs 100 beats. The first search of the new band starts about 60
       cycles late, and with a steady state of 192 cycles no band length meets
       192 on average (N = 4 gives about 201).
     - serious
     - The steady-state search budget is 180 cycles. The search starts on a
       valid flag per luma row pair and overlaps the end of the load. The rate
       is given as a function of ``BAND_TILES``.
     - ``test=workload`` (bands of 8, at least two band changes,
       ``FIGURE cycles_per_tile`` at or under 192)
   * - DR-3
     - A registered ``m_axis_tready`` loses or repeats beats. With ready 1 then
       0 at two edges, beat 5 is replaced by beat 6 without a transfer. With 0
       then 1, beat 5 is taken twice. Dropping valid every other cycle instead
       gives 256 cycles a tile.
     - serious
     - ``m_axis_tready`` loads the output register directly (445 ps less OCV),
       and a two-entry skid register gives the realigner a registered ready.
     - ``test=backpressure,seed=1`` (beat count and data per tile), signoff
       timing at SS of ``m_axis_tready`` against its 470 ps budget (met in
       r07, where no setup path at SS has less than +24.9 ps)
   * - DR-4
     - Core reset during a register read. The acknowledge reaches the cfg
       synchronizer while the synchronous clear of the read data lands in the
       setup window of its capture, so the host takes a mix of old data and
       zeros, and ``cfg_ack`` rises after ``rst_n`` fell. After a short reset
       the core serves the still-high request again under the old acknowledge.
     - serious
     - The read data register has no reset. The core side waits 24 ``clk``
       cycles after its reset before serving. The window in which ``cfg_ack``
       can rise after ``rst_n`` falls is stated (4 ``cfg_clk`` periods).
     - ``test=reset_phase`` (core resets at swept phases during reads and
       writes), ``test=first_access``
   * - DR-5
     - Core reset alone in mid-band. The fetcher is not reset, the first beat
       after the reset (row 6, shot 2 of block 3) is taken as row -6 of shot 1
       of block 0, and all later tiles mix rows and columns of two bands.
     - serious
     - After a core reset and after a framing error the input drops beats until
       a band start, and the partial band is counted in ``DISCARD_COUNT``.
     - ``test=core_reset`` (reset in mid-block with the fetcher running),
       ``test=framing``
   * - DR-6
     - Hold at the SRAM inputs at FF. The macro model asks for 50 ps of hold
       (55 ps with a 10% derate of the typical view) plus 8 ps of uncertainty,
       and an SDFHx1 beside the pin gives about 43 ps, which leaves about -20 ps
       on about 850 macro inputs.
     - minor
     - The SRAM clock pins hang one buffer stage ahead of their staging flops.
       The write side has over 500 ps of setup slack to give.
     - Signoff hold at FF on each macro input, and the hold-buffer count in the
       run record. r07: func hold met at every corner (+1.8 ps worst, at FF),
       3,686 hold buffers (r05)
   * - DR-7
     - The macro area was taken as 8,613 um2, where the LEF sizes give 8,818.
       The 228 x 152 um core then comes out at 48.5%, and the shot buffer row
       (4 x (16.72 + 12) = 115 um) did not fit the 114 um east half.
     - minor
     - The outline is recomputed from the LEF sizes and the trial synthesis
       (6,148 um2 of cells gives a 219.51 x 146.34 um die), and the shot buffer
       row runs from its place on the east edge westwards.
     - The floorplan check script (``scripts/check_floorplan.tcl``),
       utilization at the first floorplan (50.1%, passes). The outline is fixed
       at RTL freeze.
   * - DR-8
     - Input pins from x 60 to 200 put about 34 pins over the east luma buffer
       (which ends near x 78), so their registers cannot sit beside them.
     - minor
     - The input pins span x 80 to 220.
     - The floorplan check script: pin sides and spans, distance from each port
       to its register
   * - DR-9
     - Clock insertion to the south output registers may reach 300 ps, which
       would leave the 470 ps output budget about 30 ps. Not a fault as planned,
       because budgets count from the mean clock arrival, but the risk moves to
       the skew of the port registers against the mean.
     - note
     - The port registers are kept near the mean arrival.
     - Signoff clocks check (port registers near the mean arrival), output
       stream slack at SS in the run record. r07: ``clocks`` passes with the
       port registers within 25.5 ps of the mean arrival, and setup is met in
       func mode (+24.9 ps worst)
   * - DR-10
     - A framing error in mid-band left block slots busy and hung the input.
       With N = 8 and a shot out of order in block 3, the search waits for rows
       of block 3 that do not come, no slot is released, and after four blocks
       ``s_axis_tready`` stays low.
     - serious
     - The block that was loading or expected next is marked aborted and takes
       a slot. The search and the realigner walk past it, drop the tile that
       needs it and release all slots of the band. A band cut at block j gives
       tiles 0 to j-2.
     - ``test=framing``, ``test=bands``
   * - DR-11
     - ``BAND_TILES`` could change while tiles that depended on it were in
       flight. Written from 8 to 2 while block 5 loads, it makes the input call
       the next block a framing error and the search mark the wrong block as
       the last of the band.
     - serious
     - ``BAND_TILES`` and ``SAD_THRESHOLD`` are copied at each band start, and
       the last, first and threshold tags travel with the block slot.
     - ``test=bands`` (writes of ``BAND_TILES`` while the previous band's
       tiles are in flight), ``test=core_reset`` (a band started while the
       register is 0 after a reset is dropped whole), ``test=reg_random,seed=2``
   * - DR-12
     - The output stream gave the back end no way to find its place after a
       reset or a dropped band. After a core reset at beat 60 of a tile, a back
       end that counts beats takes 68 beats of the next band as the rest of the
       cut tile, and all later tiles are misplaced. A band cut by a framing
       error sends fewer tiles than expected.
     - serious
     - ``m_axis_tuser[1]`` marks beat 0 of tile 0 of each band, and a back end
       abandons any unfinished tile when it sees it.
     - Every run checks that ``m_axis_tuser[1]`` is 1 on exactly the first beat
       of each band that gives tiles. ``test=core_reset``, ``test=framing``
   * - DR-13
     - A ``cfg_clk`` reset could corrupt a core register by clearing the
       address and data of a request. If ``cfg_rst_n`` falls while the core
       performs a write of 8 to ``BAND_TILES``, the core can take cleared data
       and write 0, and all later bands are dropped.
     - serious
     - The address, write enable and write data registers have no reset and
       load only at the ``cfg_clk`` edge that takes the rise of ``cfg_req``, so
       they are stable for the whole access. Up to release 1.3 they loaded one
       edge later, when the request started, and a host reset with the port in
       that cycle could change the access (mended in release 1.4).
     - ``test=cfg_reset`` (96 placements of a ``cfg_clk`` reset against the
       end of the core's post-reset wait with a write pending; every register
       is read back, and both outcomes are seen). From release 1.4 the same
       run also cuts a request in its first cycle at 15 placements of the
       reset (``test=cfg_cut`` runs that sweep alone).

The runs ``test=ties``, ``test=flags`` and ``test=extremes`` cover the search
function and the flag, and answer no finding.


Release 1.2
===========

The clocking plan of release 1.2 changes the architecture, so it was reviewed
in the same way, by a reviewer who was given only the requirements and the
plan. The findings R12-1 to R12-8 came from the plan as first written, and the
plan was then fixed as below. The tree stage results are those of run r15, the routed ones those of run r16.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - id
     - failing case
     - severity
     - fix
     - test or run that covers it
   * - R12-1
     - The SRAM clock pins had a buffer of their own on the gate stage and led
       their staging flops by about 23 ps at SS, about 16 ps at FF, against
       the 20 ps that section Timing margins asks for. An early staging leaf
       makes it worse, and the hold buffers on the 854 SRAM inputs were not in
       the estimate.
     - high
     - The SRAM clock pins hang on the upper tree beside the clock gates, two
       stages ahead of their staging flops.
     - r15 tree stage: SRAM inputs among the hold endpoints at FF before repair
       (345 with the fix, 480 without), sign-off ``slack`` on the SRAM inputs
   * - R12-2
     - The hold estimate for shift hops used nominal skew only. Two leaves that
       part at the root with no skew still lose about 12 ps to 5% OCV on
       240 ps of unshared path at FF.
     - medium
     - The hold buffers are counted from the tree stage's FF timing with
       derates, by endpoint class, and the estimate is kept beside the result.
       The leaves are still balanced at SS only.
     - r15 run record, hold endpoints by class; ``low-power-hold-buffers``
   * - R12-3
     - The late tail of 61 ps skew lies on register file entries, which
       launch the one-cycle read that sets the clock.
     - medium
     - No change to the tree. The read is held to the register file's port
       check and to sign-off setup.
     - ``low-power-rf-port-slack``, sign-off ``slack``
   * - R12-4
     - The latest register at 304.5 ps misses the 300 ps insertion target, and
       the plan did not list it.
     - low
     - Listed as a miss with the skew.
     - ``low-power-clock-report``
   * - R12-5
     - Port registers were balanced to the median with no port constraint, so
       an early input register or a late output register eats into its port
       budget.
     - low
     - The input stream leaves aim 15 ps ahead of the median, inside the
       30 ps that sign-off allows around the mean.
     - sign-off ``clocks`` (registers on port paths near the mean), ``slack``
   * - R12-6
     - The claim of register clock slew below 45 ps was not backed: the two
       record gates drive 19 flops each outside leaf sizing, and no step
       repairs a leaf that starts above 45 ps.
     - low
     - The record gates are ICGx4. The estimate row now says that TT slew
       was not estimated, and sign-off checks 60 ps at TT.
     - sign-off ``clocks`` (clock pin slew at TT)
   * - R12-7
     - Gating setup at the clones was not budgeted: a clone's enable net now
       spans a register file entry, and its clock arrives a leaf stage early.
     - low
     - Repair sees the gating checks, since the flow times them as sign-off
       does.
     - sign-off ``slack`` (gating setup and hold)
   * - R12-8
     - The counts did not agree with each other: 10,135 hops is not possible
       with 24 chains of 10,136 flops.
     - low
     - The hop count is taken per chain: 10,112 hops, of which about 860
       cross leaves.
     - the specification's Release 1.2 section

In run r16 the routed block gave: the worst hold misses on the input
stream's paths from the pins, with the other endpoints not sorted by kind, so
the SRAM inputs were not checked apart (R12-1, R12-5);
hold buffers came to 2,051 against the estimate (R12-2); the register file's
ports kept +262.5 ps and setup +7.7 ps at SS (R12-3); the latest register
reached 304.7 ps (R12-4); the port registers lay within 35.1 ps of the mean
arrival, which sign-off's port check passed, while hold on the input stream
failed by up to 24.6 ps at FF (R12-5); clock slew at TT reached 63.2 ps on
three register clock pins, a sign-off failure (R12-6); gating setup and hold
passed, the worst setup path of the block ending at a clock gate copy's
enable (R12-7).


Release 1.3
===========

The clocking plan of release 1.3 changes the tree again, so a reviewer who was
given only the requirements and the plan broke it first. The findings R13-1 to
R13-12 came from the plan as first written. The tree stage trial on release
1.0's placement and the tree and global route stages of run r18 answer the
measurements that need no route.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - id
     - failing case
     - severity
     - fix
     - test or run that covers it
   * - R13-1
     - Both balances run at SS while a path mixes LVT and SLVT cells, which
       scale differently from SS to FF. Release 1.2's estimate kept 53.3 ps
       of spread at FF for 59.6 ps at SS, more than a scaled copy.
     - high
     - The leaves stay balanced at SS. The global route stage and the ECO
       stage report the spread at FF, and hold is repaired at FF against the
       clock as the ECO stage leaves it.
     - r18 figures at FF by stage; sign-off ``slack`` at FF and TT
   * - R13-2
     - Hold is repaired at FF only, while sign-off also checks TT, where
       release 1.2 failed by 12.2 ps.
     - high
     - No TT repair. Hold endpoints are counted at TT as well as at FF on the
       global route database, by class.
     - ``scripts/hold_classes.tcl`` at TT on r18; sign-off ``slack`` at TT
   * - R13-3
     - The input stream leaves aim 15 ps early at SS, about 10 ps at FF,
       against misses of up to 35 ps, and an early leaf also launches early.
     - medium
     - The offset is 10 ps, not 15: on release 1.0's placement the leaves at
       15 ps set the early end of the spread. The input stream's hold
       endpoints and buffers are counted apart by stage.
     - ``scripts/hold_classes.tcl`` on r18's tree, global route and final
       databases; sign-off ``clocks`` (port registers near the mean)
   * - R13-4
     - The 20% slew margin is a ratio of two maxima, not of pin pairs, and
       leaves about 2.5 ps at TT for a pin at 50 ps.
     - medium
     - The bounds stand. The run record sets the flow's SS slew against
       sign-off's TT slew pin by pin on 1.3's route.
     - r18 run record; sign-off ``clocks``
   * - R13-5
     - Nothing enforces that no stage after the global route stage's balance
       changes the clock.
     - high
     - Clock cells are held after that balance, and a snapshot of the clock
       network is compared with the later databases.
     - ``balanced-clock-frozen``, seen to fail on a changed snapshot
   * - R13-6
     - The hold delay cells were counted, not routed, and they are among the
       least used cells of the kit.
     - medium
     - Only HB1xp67 to HB4xp67 LVT are freed, in 1.3's own stages. No
       cell-level DRC or LVS was run ahead of the route.
     - sign-off ``drc``, ``lvs``, ``equiv`` and ``gatesim`` on r18;
       ``balanced-hold-buffers``
   * - R13-7
     - The last balance aims at corrections that go stale as leaves move, and
       it can undo the slew bound.
     - medium
     - The corrections are measured anew in each of at most four rounds, and
       the bound is checked once more on global-route wires after them.
     - r18 global route stage log
   * - R13-8
     - The hold buffers may exceed 1,000: 811 at two stages in the trial
       times 1.2's growth in the ECO stage gives about 1,024.
     - medium
     - Counted by class and by stage before the route.
     - ``balanced-hold-buffers``
   * - R13-9
     - Sink clustering deepens the tree, which adds insertion and unshared
       path, and nothing constrains the SRAM clock pins' lead.
     - medium
     - Sink clustering is dropped: on release 1.0's placement it left
       level-2 nets at up to 134 ps and a wider spread at the gate stage.
       Insertion and the SRAM clock pins are reported at SS and FF at the
       tree and global route stages.
     - ``balanced-clock-report``; r18 stage logs
   * - R13-10
     - Held gates without room keep a small size, and balancing then falls
       back to a stronger leaf behind them.
     - high
     - A held gate smaller than an ICGx4 drives one leaf, whose buffer stands
       beside it, and no leaf behind it grows past BUFx8.
     - r18 tree stage log (the held gates that keep a small size)
   * - R13-11
     - The skew target has no budget: the input stream's 15 ps and the 3 ps
       tolerance leave 9 ps for everything else.
     - medium
     - The skew is measured over every register as before, so the input
       stream's offset counts in it; the offset is now 10 ps, and the leaves
       aim at the upper quartile, with a second pass of delay buffers for
       early leaves.
     - ``balanced-clock-report``
   * - R13-12
     - Clock power is not estimated again for the larger gate stage and the
       SLVT swaps.
     - low
     - The power is estimated at TT on the global route database with the
       default activity, set against the same estimate of release 1.1.
     - ``scripts/power_estimate.tcl``; sign-off ``goals``

In run r18 the tree and global route stages gave, before any route: the
spread at FF on global-route wires 38.3 ps against 43.8 ps at SS (R13-1); no
hold endpoint under 3 ps at TT and 10 at FF, the worst +2.1 ps (R13-2); 42
hold buffers on the input stream with the leaves 10 ps early, and the input
stream registers within 13.8 ps of the mean at SS (R13-3); the TT slew at
most 0.954 of the SS slew at every register clock pin, the worst 53.0 ps at
TT (R13-4); 451 hold buffers (R13-8); the latest flop at 302.1 ps and the
SRAM clock pins at 214.2 to 229.0 ps at SS (R13-9); 19 held gates kept at
ICGx1, each driving one leaf (R13-10); a spread of 43.5 ps (R13-11); and a
clock network estimate of 5.83 mW at TT with the default activity (R13-12).
The route was not started, so R13-5 and R13-6 stand uncovered.

Run r19 routed release 1.3 and signed it off (``signoff run --record`` on
the build of commit f06337c's flow, recorded at d7c5415, and the
``--release`` run from a clean checkout of d7c5415). Sign-off passed ``slack``
and ``clocks`` in both modes at every corner: hold at FF, TT and SS, and the
worst register clock pin at 44.7 ps at TT (R13-1, R13-2). On the final
database the project's hold classes found no endpoint under 0 at FF or TT,
with 42 hold buffers on the input stream (R13-3). Sign-off's TT slew equals
the flow's final TT slew pin by pin to within 0.7%, and is at most 0.950 of
the flow's final SS slew at every register clock pin, so the 20% margin of
the ECO stage's 50 ps bound held with room (R13-4). ``balanced-clock-frozen``
found the global route, ECO and final databases equal to the snapshot after
the last balance (R13-5). The hold buffers, all HB4xp67, passed sign-off's
``drc`` and ``lvs`` and the project's views checks, and came to 440 in all
(R13-6, R13-8). The spread at the flops on the final extraction is 38.5 ps,
over the target of 30 and under 1.1's 48.8, with the latest flop at
277.0 ps and the SRAM clock pins at 192.3 to 207.0 ps (R13-9, R13-11).
