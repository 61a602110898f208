Edge flag
=========

Release 1.1 adds one control bit, EDGE_FLAG, at bit 16 of SAD_THRESHOLD (address 0x08). It resets to 0
and reads back at bit 16. Bits 31:17 still read 0. With the bit at 0 the block behaves as release 1.0
at every port.

With the bit at 1, a shot is also flagged when its winning vector lies on the edge of the search range,
that is when |dx| = 3 or |dy| = 3 in binned samples. The tile's flag is still the OR over shots 1 to 3,
and FLAG_COUNT counts tiles flagged for either reason. Vectors, tie-breaks and realigned samples do not
change.

The bit is taken with the band, exactly as the threshold is. The value in force when a band's first beat
is accepted applies to every tile of the band, and a write during a band applies from the next band.

Build
-----

Release 1.0's RTL, model, bench and cases stay as they are. The changes are patches, which
``make edge-flag-source`` applies in name order to a copy in ``build/edge_flag/source``. The target
then writes the 1.1 cases there with the patched generator, and a design JSON for the copy.

================  ==========================================================================
patch             contents
================  ==========================================================================
01_rtl.patch      the register bit, its path to psm_best and the edge rule
02_model.patch    the rule in the model, its unit tests, and the 1.1 content of two cases
03_bench.patch    bit 16 of SAD_THRESHOLD is writable in the bench's register model
================  ==========================================================================

Paths in a design JSON are taken from the project's root, not from the JSON's folder, so the copy's JSON
names ``build/edge_flag/source/...``. The bench also runs from the root and reads ``tests/cases``
unless told otherwise, so every run of the copy gets ``+cases=build/edge_flag/source/tests/cases``.
Note that without it the 1.1 bench would read release 1.0's cases and pass, because none of them sets
the bit. The sign-off tool names these runs ``test=workload,cases=cases`` and so on.

Registers
---------

The bit follows the threshold's path register by register. No existing vector is widened, so every
flop of release 1.0 keeps its name. Synthesis of the copy gives 10232 flops against 10221.

===============================  ====  ================================================================
register                         bits  loaded
===============================  ====  ================================================================
u_regs.edge_flag_q               1     from access_wdata[16] on a write to 0x08, reset to 0
u_input.head_edge_flag_q         1     beside head_threshold_q
u_input.skid_edge_flag_q         1     beside skid_threshold_q
u_input.edge_flag_q              1     beside threshold_q at a band start, reset to 0
u_input.edge_flag_tag_q          4     beside threshold_tag_q, one bit per slot
u_search.u_ctrl.edge_flag_q      1     every cycle from slot_edge_flag[result_block_q]
u_bridge.hold_wdata_q[16]        1     already in the RTL, removed by synthesis in 1.0 as unread
u_bridge.access_wdata_q[16]      1     already in the RTL, removed by synthesis in 1.0 as unread
===============================  ====  ================================================================

Two registers of release 1.0 get a new input cone.

===============================  ====  ================================================================
register                         bits  change
===============================  ====  ================================================================
u_search.u_best.shot_flag        1     ORs in edge_flag with the edge test of the winning key
u_bridge.read_data_q[16]         1     the read mux gives u_regs.edge_flag_q for address 0x08
===============================  ====  ================================================================

The edge test reads the dx and dy index fields of the running key, where index 0 or 6 means |d| = 3.
Synthesis numbers its three clock gates with unnamed enables afresh, as _71440_ to _71442_ in place of
_71301_ to _71303_. They gate the same flops as before (u_best.running_key_q, u_ctrl.result_q with
u_ctrl.release_pending_slot_q, and u_realign.record_q).

Cases
-----

Every case of release 1.0 keeps its content with the bit at 0. The first bands of ties and flags give
release 1.0's output beats exactly, and two cases get more bands after them.

- ties gets two bands with EDGE_FLAG set and the threshold at 0xFFFF, so only the edge rule flags a
  tile. Edge vectors win ties by raster order at (3, 0) and (0, -3) and by distance at (1, 3), and lose
  them to (2, 0) and to (-1, -1). The other shots are flat and take (0, 0).
- flags gets four bands in two repeated pairs. The bit is written to 1 in the middle of the first band
  and to 0 in the middle of the third, so a write that takes effect early changes a flag. Shots are
  flagged by the edge rule alone, by the threshold alone and by both, and one tile with the bit set is
  not flagged.

The register tests (reg_random, cfg_reset, first_access and the read-back checks at the end of every
run) now expect bit 16 of 0x08 to read back as written and bits 31:17 to read 0.

Physical change
---------------

``make edge-flag-eco`` builds the change on release 1.0's final database with
``flow/crabapple_psm/edge_flag.tcl``. The new netlist comes from the main synthesis script run on the
copy. ``scripts/eco_cones.py`` finds the added registers by name and copies the input cones of the
added registers and of the two changed ones. A cone stops at registers, ports, macros and any net of
the old netlist whose full truth table over the same support, of 16 leaves at most, is the same.
The old cone gates that lose their last load are swept, and the equivalence check of sign-off proves
the result. New
flops are scan flops on the clock net of the nearest register that the new netlist clocks from
the same net, and join that register's chain right after it.

We estimated the change before the first routed run, from the patch, its legalization and its
timing repair on release 1.0's database without routing, as the sign-off tool counts it. Fill cells
give way where a new cell lands and are not counted.

=================  ========  ===================================================================
figure             estimate  from
=================  ========  ===================================================================
cells added        87        64 cone cells, 11 flops, 1 port buffer, 11 repair buffers
cells removed      28        old cone gates of shot_flag and read data bit 16
cells resized      0         repair resized only new cells
cells moved        0         every old cell is held while the new ones are legalized
nets rerouted      223       195 nets opened for the route (11 of them clock leaves), 28 removed
=================  ========  ===================================================================

The sign-off configuration of 1.1 sets each goal at twice these figures, and cells moved at 0. The
estimate came from an earlier cone search that matched old nets on 1,024 random values and copied 64
cells. Sign-off's equivalence check proved it wrong on u_input.edge_flag_q, and the sound search
copies 162. The run record of r14 gives the result against the estimate.

Checks
------

The bench of the copy passed all 12 runs before the physical change was built. Three faults, each in a
scratch copy and none committed, made it fail. Without the edge term in psm_best the ties, flags and
cfg_reset runs report differing output beats. A slot tag loaded from the live register bit fails
flags, cfg_reset and reg_random. A read mux without bit 16 fails ties, cfg_reset and reg_random on
the read-back. The results of the full sign-off of 1.1 are in its run record.
