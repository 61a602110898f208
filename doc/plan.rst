==================================
Crabapple-PSM design specification
==================================

Crabapple-PSM merges four pixel-shifted Bayer shots of 14-bit samples into one
full-colour image, one 16x16 output tile at a time. Shots 1 to 3 are aligned to
shot 0 by a SAD block search on a binned luma proxy. A realigner then reads each
output site from all four shots at twice the winning vector, which keeps the
Bayer phase of each shot, and sends R, G and B for each site.

The block is one flat ASAP7 hard macro, ``crabapple_psm``, closed at 1.06 GHz
(943 ps) at SS, 0.63 V, 100 C, with hold also met at FF. What is seen at the
ports and registers is given in the interface specification. This document gives
the design behind it, its floorplan and its clocking.

This document describes release 1.1, which adds the edge-of-range flag
(``EDGE_FLAG``) to release 1.0 and is built as an ECO on the routed database
of release 1.0 (section Release 1.1). Text that differs from release 1.0 is
marked (release 1.1). Release 1.4 is the release in production (section
Release 1.4). It replaces releases 1.0 to 1.3, and with ``EDGE_FLAG`` at 0 it
serves the users of release 1.0, which is this design without the edge flag.

The search follows the motion estimator of "The Design of a Smart Imaging Core
for Automotive and Consumer Applications: A Case Study" (section 5, Motion
Estimation Coprocessor), which computes SADs between a buffered reference block
and a buffered search area. The stream of column blocks follows the transfers of
2-D image blocks described in section 4 of the same paper (Smart Imaging
Coprocessor). Its bilinear sub-pixel interpolation does not carry over, because
it would blur the samples that the merge exists to keep. Vectors here are whole
binned samples.


Data flow
=========

The block is a three-stage pipeline on block slots. While block n+2 is loaded,
tile n is searched and tile n-1 is realigned.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - module
     - function
   * - ``crabapple_psm``
     - top, port registers, clock and reset distribution, memory arbitration
   * - ``psm_input``
     - stream slave, framing check, block and row counters, raw write staging,
       luma proxy, luma writes, slot allocation and tags
   * - ``psm_search``
     - search unit, holding ``psm_search_ctrl``, ``psm_search_rf``, seven
       ``psm_sad_lane`` and ``psm_best``
   * - ``psm_search_ctrl``
     - search schedule, register file loads, reference block register, luma
       release
   * - ``psm_search_rf``
     - 14 x 140 flop register file, 7 read and 2 write ports
   * - ``psm_sad_lane``
     - window select by dx, 8 absolute differences, adder tree, 7 accumulators
   * - ``psm_best``
     - minimum SAD with tie-break, threshold flag and edge flag (release 1.1),
       vector queue entry
   * - ``psm_realign``
     - shot buffer reads, sample select, colour routing, green average, stream
       master, raw release
   * - ``psm_regs``, ``psm_cfg_bridge``
     - register map in the core domain, request and acknowledge crossing
   * - ``psm_sram_256x128``, ``psm_sram_64x256``, ``psm_sram_64x28``
     - SRAM wrappers
   * - ``psm_clock_gate``, ``psm_sync``
     - clock gate (ICGx1_ASAP7_75t_L) and two-flop synchronizer wrappers

The input writes the raw samples of each beat to the shot buffer of its shot and
builds the luma proxy in the luma buffers. The search reads the luma of two
blocks, finds one vector per searched shot and pushes one entry per tile into
the vector queue. The realigner pops the entry, reads the four shot buffers at
the winning offsets and sends the tile.


Tiles, bands and blocks
=======================

The tile fetcher sends the image as bands. A band is one row of N output tiles
(register ``BAND_TILES``), processed west to east. The stream carries column
blocks. Block k of a band holds the band columns 16k-8 to 16k+7, so tile n needs
blocks n and n+1 and a band of N tiles takes N+1 blocks. The fetcher pads
outside the image, and the block does not know where the image ends.

For shots 1 to 3 a block holds the 28 raw rows -6 to 21 of the band. These are
the 16 tile rows plus the largest realignment offset of 2 x 3 = 6 rows on each
side. Shot 0 is not moved and has rows 0 to 15 only. The beats are interleaved
by row (shot 1, shot 2, shot 3, then shot 0 where it has the row), which gives
3 x 28 + 16 = 100 beats a block. Consecutive beats go to different shot buffers,
and this is what lets four single-port SRAMs take one beat per cycle although
a beat carries two SRAM words. The beat order is given in the interface
specification, section Input stream.

The Bayer pattern of shot 0 is RGGB, with R at even row and even column of the
band. Shots 1, 2 and 3 are displaced by one pixel east, one pixel east and
south, and one pixel south. At any site the four shots therefore hold the four
colour phases. The fetcher removes the nominal shift, and the search measures
only the residual motion.

The luma proxy of a 2x2 group of raw samples (a, b, c, d) is ``(a + b + c + d)
>> 6``, truncated to 10 bits. It is taken over aligned pairs of raw rows (2i,
2i+1) and block columns (2j, 2j+1). Binned row i therefore covers raw rows 2i
and 2i+1 (binned rows -3 to 10 for shots 1 to 3, 0 to 7 for shot 0), and binned
column j of block k is band binned column 8k-4+j.


Sizes
=====

The search range R is the one sizing parameter (``SEARCH_RANGE`` in
``psm_pkg``). We build R = 3, and everything below follows from it.

.. list-table::
   :header-rows: 1
   :widths: 46 30 24

   * - item
     - formula
     - R = 3
   * - candidates per shot
     - (2R+1)\ :sup:`2`
     - 49
   * - SAD lanes, one per dy
     - 2R+1
     - 7
   * - window rows (register file entries)
     - 8+2R
     - 14
   * - entry width (14 binned columns of 10 bits)
     - 10(8+2R)
     - 140 bits
   * - register file read data per cycle
     - (2R+1) x 10(8+2R)
     - 980 bits
   * - compute cycles per shot (8 rows x (2R+1) dx)
     - 8(2R+1)
     - 56
   * - compute cycles per tile (3 shots)
     - 24(2R+1)
     - 168
   * - accumulators (16 bits each)
     - (2R+1)\ :sup:`2`
     - 49

The widths follow from the samples. The largest luma value is
(4 x 16383) >> 6 = 1023, which needs 10 bits. A row of eight absolute
differences sums to at most 8184 (13 bits), and a SAD to at most
64 x 1023 = 65,472, which fits 16 bits without saturation. The reset value of
the threshold (0xFFFF) therefore flags no tile by its SAD, and ``EDGE_FLAG``
resets to 0 (release 1.1).

R = 4 would need 24 x 9 = 216 compute cycles per tile with eight absolute
differences per lane and cycle, which misses the requirement of 192 cycles. R =
2 (120 cycles, 5 lanes, 12 x 120 register file) would meet it with margin, but
we keep the planned range.

Flop budget
-----------

The flop count below is an estimate until trial synthesis. It sets the scan plan
and most of the cell area.

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - group
     - flops
   * - search register file, 14 x 140
     - 1,960
   * - lane input registers, 7 x 140
     - 980
   * - lane stages 2 and 3, 7 x (8 x 10 + 13)
     - 651
   * - accumulators, 49 x 16
     - 784
   * - reference block, 8 x 8 x 10
     - 640
   * - ``psm_best`` and search control
     - 300
   * - input port registers
     - 261
   * - raw staging and shot buffer write registers
     - 1,024
   * - luma row sums, pair words and write registers
     - 1,000
   * - realigner read capture, sample select, merge, output and skid registers
     - 1,220
   * - slot tags, block counters, vector queue registers
     - 310
   * - registers and bridge (both domains)
     - 290
   * - ``EDGE_FLAG`` register, copies and slot tags (release 1.1)
     - 9
   * - total
     - about 9,400

The ``cfg_clk`` domain holds about 120 of these (bridge port and request
registers, synchronizers). About 9,300 flops are clocked by ``clk``.

Cell area
---------

At 0.3645 um2 for SDFHx1_ASAP7_75t_L the flops take about 3,400 um2. The
remaining 41,600 cells of the planned 51,000, at an average near 0.11 um2, take
about 4,600 um2. We plan the floorplan on 8,000 um2 of cells, an estimate until
trial synthesis.

Cell count
----------

The planned size is about 51,000 cells. Trial synthesis at ``SEARCH_RANGE`` = 3
(run r01) gave 43,343 cells, of which 40,776 are logic cells (2,294 buffers, 266
tie cells and the 7 macros aside), with 10,116 flops and 95 clock gates. A range
of 2 would drop two lanes and four register file entries and move further from
the plan, and a range of 4 misses the throughput, so the range stays at 3.

The layout adds cells. After the clock tree and global route (run r04) the block
holds 61,670 instances, of which 13,053 are hold buffers. The plan's figure is
kept as the planned size, and the count is checked against it at each run.

Release 1.1 adds nine flops to the RTL and eleven to the netlist of release
1.0, with the logic of the edge term (section Release 1.1). Its cell and
instance counts come from the layout of its ECO and are given in the ECO's run
record.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - instance
     - macro
     - contents
   * - ``u_shot[0..3]``
     - fakeram_256x128
     - raw samples of one shot, 4 block slots x 32 rows x 2 halves, 8 samples a
       word (rows 28 to 31 unused)
   * - ``u_luma[0..1]``
     - fakeram7_64x256
     - luma of the blocks in slots with slot[0] = 0 or 1, 2 slots x 4 shots x 8
       row pairs, 160 of 256 bits used
   * - ``u_vecq``
     - fakeram7_64x28
     - one entry per tile, 22 of 28 bits used, at most 4 entries in flight

The macros have no write mask, so each word is written whole with its unused
bits at 0. ``ce`` must be high for a read. Read data appear after the clock edge
and are captured by a register beside the macro pins.

Shot buffer words
-----------------

The address of ``u_shot[k]`` is ``{slot[1:0], row[4:0], half}`` with
row = raw row + 6. Shots 1 to 3 use rows 0 to 27 and shot 0 rows 6 to 21.
Half 0 holds block columns 0 to 7 and half 1 columns 8 to 15. Block column
8 x half + c is at bits [16c+15:16c] as it arrives on the stream. Bits
[16c+15:16c+14] are stored but never read, because every sample is 14 bits.

Luma buffer words
-----------------

Block slot s lives in ``u_luma[s[0]]`` at address ``{s[1], shot[1:0],
pair[2:0]}``. Binned column j (0 to 7) of the first binned row of the pair is at
bits [10j+9:10j], and of the second row at [80+10j+9:80+10j]. Bits [255:160] are
written as 0.

* For shots 1 to 3, pair p (0 to 6) holds window rows 2p and 2p+1, which are
  binned rows 2p-3 and 2p-2 (raw rows 4p-6 to 4p-3).
* For shot 0, pair q (0 to 3) holds binned rows 2q and 2q+1 (raw rows 4q to
  4q+3).

A block therefore has 3 x 7 + 4 = 25 luma words.

Vector queue entries
--------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [2:0], [5:3]
     - vx1, vy1 (3-bit two's complement)
   * - [8:6], [11:9]
     - vx2, vy2
   * - [14:12], [17:15]
     - vx3, vy3
   * - [18]
     - flag of the tile
   * - [19]
     - emit (the realigner sends the tile)
   * - [20]
     - release2 (the realigner also releases the second block)
   * - [21]
     - first (tile 0 of a band)
   * - [27:22]
     - written as 0

Port occupancy
--------------

Per tile a shot buffer takes 56 writes (28 rows x 2 halves, shots 1 to 3) or 32
(shot 0). The realigner reads at most three words per row and shot, 48 a tile,
so a shot buffer is busy at most 104 of the 180 cycles of a tile. A luma buffer
takes 25 writes and 25 reads per tile (21 window pairs and 4 reference pairs),
at most 50 of 180 cycles. One single-port macro per function is enough. The
realigner has priority at the shot buffers and the search at the luma buffers,
and the input waits in both cases.


Block slots
===========

Four slots are needed. In the steady state three blocks are in use (tile n-1 is
realigned from blocks n-1 and n, tile n is searched from blocks n and n+1) and a
fourth is loading.

Blocks are numbered by one global counter b, which runs on across bands and is
cleared only by a core reset. Block b uses slot s = b mod 4 in all memories. A
slot has two busy bits. ``raw_busy`` covers the shot buffers and is cleared by
the realigner. ``luma_busy`` covers the luma buffers and is cleared by the
search. The input allocates block b at its first beat, and only when both busy
bits of slot s are 0. Until then the beat waits in the input's registers, which
take one more beat before ``s_axis_tready`` falls. Allocation sets both bits and
clears the slot tags.

Credits are not derived from tile numbers, because a band of N tiles has N+1
blocks and the two counts drift apart at each band change.

``psm_input`` keeps these tags per slot:

* ``rows_done[4:0]``, the number of raw rows of the block whose raw words and
  luma words are both written (0 to 28, rising only)
* ``aborted``, set for the marker block of a cut band
* ``last``, block N of its band
* ``first``, block 0 of its band
* ``threshold[15:0]``, the copy of ``SAD_THRESHOLD`` taken at the band start
* ``edge_flag``, the copy of ``EDGE_FLAG`` taken at the band start (release
  1.1)

The search keeps a separate block counter b and walks the blocks in order:

* If block b is aborted, it releases luma b, queues {emit 0, release2 0} and
  steps b by 1.
* Otherwise it waits until the slot of block b+1 is allocated. If block b+1 is
  aborted, now or at any time during the search of tile b, it drops tile b,
  releases luma b and b+1, queues {emit 0, release2 1} and steps b by 2.
* Otherwise it searches tile b. If block b+1 is the last of its band, it
  releases luma b and b+1, queues {emit 1, release2 1} and steps b by 2. If not,
  it releases luma b, queues {emit 1, release2 0} and steps b by 1.

The realigner walks the same sequence from the queue. It sends the tile of an
entry with emit 1 from blocks b and b+1, then releases raw b, and raw b+1 when
release2 is set, and steps b in the same way. Each entry in flight keeps at
least one slot busy, so at most four entries are in flight and the 64-entry
queue cannot fill.

A band cut by a framing error
-----------------------------

The framing rules are given in the interface specification, section Input
stream. When an error cuts a band, the block of that band that was loading or
expected next is marked aborted. It is given a slot if it had none yet, so
the marker travels through the same counters as a real block. A band cut at
block j, with blocks 0 to j-1 complete, gives tiles 0 to j-2 (none when j is 0
or 1), and all slots of the band are released. Without the marker the search
would wait for rows that never come, the slots would stay busy, and the input
would hang after four blocks.

A band start that fails its own check (shot not 1, or tlast set), taken in
SYNC, starts no band and takes no slot. It adds 1 to ``DISCARD_COUNT``, and the
input stays in SYNC.

A core reset clears all busy bits and tags and drops all tiles in flight.


Search
======

The register file holds the 14-row window of one shot. Both write ports load a
row pair per cycle. The two luma buffers are read in the same cycle for pair p
of blocks n and n+1, and together they give window rows 2p and 2p+1 in full
(columns 1 to 7 of block n and 0 to 6 of block n+1). A window loads in seven
cycles. The 8x8 reference block of shot 0 (640 flops) is loaded once per tile
and broadcast to all lanes.

The compute loop has reference row r (0 to 7) outer and dx (-3 to 3) inner. In
the cycle for (r, dx), lane d (dy = d-3) reads entry r+d, selects window columns
dx+3 to dx+10, and adds the eight absolute differences against reference row r
into its accumulator for dx.

Window row i is last read by reference row min(i, 7). Rows 0 to 5 of the next
shot are written behind the current one as it runs, and rows 6 to 13 follow its
last reference row. The reference rows of the next tile are replaced behind the
third shot in the same way. The loads are hidden behind the compute, so no
bubble remains in the steady state (section Throughput).

Lane d only ever reads entries d to d+7, so each read port selects among those
eight entries. The requirements name a 14:1 read mux, and the file keeps its 14
entries and seven read ports. The eight-way select per port is the part of that
mux that the schedule can address, built as a registered one-hot select and an
AND-OR tree per sample column. The port still completes its read in one cycle
with no exception, and the per-port slack is recorded for every run. The write
ports are banked: port 0 writes the even entry of a pair and port 1 the odd one.

Lane pipeline, one cycle a stage:

1. read address register, read mux (8 of the 14 entries), lane input register (140 bits)
2. 7:1 window select by dx, 8 absolute differences
3. adder tree of 8 to a 13-bit row sum
4. add into accumulator dx (16 bits)

A row reaches its accumulator three cycles after the read, within the five that
the requirements (section Register file timing) allow. No timing exception
touches the register file. The flow reports worst slack and cell area per read
port from the read address registers (``read_addr_q``) to the lane input
registers (``window_q``).

The 49 SADs of a shot complete in its last seven cycles, one dx column a cycle.
``psm_best`` reduces each column of seven and keeps a running minimum with the
key {SAD, \|dx\|+\|dy\|, raster index}, compared in that order, smallest first.
The raster index is (dy+3) x 7 + (dx+3), which is dy first and then dx, starting
at (-3, -3).

When the last column is in, ``psm_best`` loads the vector of the shot and its
flag (``shot_flag``), and ``psm_search_ctrl`` ORs the flags of the three shots
into the queue entry of the tile. The threshold of the tile comes from the tag
of block n through a register in ``psm_search_ctrl`` (``threshold_q``), and
``EDGE_FLAG`` takes the same path (release 1.1).

Search function
---------------

The model and the RTL compute the following bit for bit. Binned coordinates
are the band column divided by 2 and the raw row divided by 2, rounded down (raw
rows -6 and -5 give binned row -3). For tile n:

* ``ref[r][c]`` is shot 0 at binned row r, binned column 8n+c, for r and c from
  0 to 7 (block n columns 4 to 7, then block n+1 columns 0 to 3).
* ``win_k[i][w]`` is shot k (1 to 3) at binned row i-3, binned column 8n-3+w,
  for i and w from 0 to 13 (block n columns 1 to 7, then block n+1 columns 0
  to 6).
* ``SAD_k(dx, dy)`` is the sum over r and c of
  ``|ref[r][c] - win_k[r+dy+3][c+dx+3]|`` for dx and dy from -3 to 3.
* The vector ``v_k`` of shot k is the (dx, dy) with the least key defined
  above. ``v_0`` is (0, 0).
* The tile is flagged by the rule of the interface specification, section
  Tile flag, from ``SAD_k(v_k)`` and ``v_k`` of shots 1 to 3 and from the
  threshold and ``EDGE_FLAG`` of its band (release 1.1), both taken from the
  tags of block n.


Realignment and output
======================

Output site (x, y) of tile n, with x and y from 0 to 15, lies at band column
X = 16n + x. From shot k the realigner takes the raw sample at
(X + 2 vx_k, y + 2 vy_k). A raw sample at band column X' and raw row y' lies in
block floor((X'+8)/16) at block column (X'+8) mod 16. The samples of tile n span
band columns 16n-6 to 16n+21 and raw rows -6 to 21, which is why a block holds
rows -6 to 21 and why tile n needs only blocks n and n+1.

The offsets are even, so a sample keeps the Bayer phase of its site. The colour
of the sample that shot k gives at site (x, y) is
``bayer((x + ex_k) mod 2, (y + ey_k) mod 2)``, with (ex_k, ey_k) equal to
(0, 0), (1, 0), (1, 1) and (0, 1) for k = 0 to 3. ``bayer(0, 0)`` is R,
``bayer(1, 1)`` is B, and the other two phases are G. Each site therefore gets
one R, one B and two G, and the greens are averaged with round-half-up,
``G = (Ga + Gb + 1) >> 1``. Fields are 16 bits, with the 14-bit values
zero-extended.

A beat carries the two sites x and x+1 of one row. Both samples of a shot lie in
the same 8-sample word, because X + 2vx is even and word boundaries fall on
multiples of 8. Each shot buffer is read at most three times per tile row, and
the word is held in the capture register for the beats that use it. Only the two
selected 14-bit samples per shot travel from the capture registers beside the
macros to the merge stage.

The output register is loaded directly by ``m_axis_tready``. A registered ready
would lose a beat when ready falls and repeat one when it rises, and dropping
valid every other cycle instead would halve the rate to 256 cycles a tile. A
two-entry skid register beside the output register gives the realigner a
registered ready. The beat format is given in the interface specification,
section Output stream.


Throughput
==========

The search sets the rate. A tile needs 3 x 56 = 168 compute cycles. The
register file is written behind the reading rows, so the window of the next
shot and the reference block of the next tile load while the current shot is
computed, and no bubble remains between shots or tiles. The steady-state period
is therefore T = 168 cycles a tile, against the budget of 180 (168 compute
cycles and 12 for changeovers and drain) that the schedule was planned with.
The other stages are faster. The input needs 100 beats a tile plus at most 48
cycles in which the realigner holds a shot buffer (148), and the realigner sends
128 beats.

A band change costs more because of the slot release timing. Tile 0 of a new
band needs blocks 0 and 1 of the band. Block 1 takes the slot of block N-2 of
the previous band, and the realigner frees that slot only when tile N-2 has been
sent, about 128 + d cycles after the search of the last tile of the previous
band starts (d is the realigner latency from queue entry to release). Block 1
then loads, and the first search of the new band starts when the rows it needs
have arrived. The search starts on the valid flag of each luma row pair, so it
overlaps the end of the load: reference row r of shot 1 needs window pair
floor((r+6)/2) at search cycle 7r, and pairs 3 to 6 of shot 1 are complete at
beats 54, 70, 85 and 97 of the block.

In long bands the sustained run measures a period of 225 to 227 cycles for the
tile that opens a band, so a band change costs C = 58 cycles over T. For bands
of 3 to 16 tiles the average period is

    T_band(N) = T + C / N = 168 + 58 / N

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - N
     - cycles per tile
   * - 2
     - 198
   * - 4
     - 182.5
   * - 8
     - 175.3
   * - 16
     - 171.6

The requirement of 192 cycles holds for N >= 3. In a band of one tile both blocks
of each band wait for slots that the previous tile frees, so such bands run well
below the rate and are used for correctness only. In bands of two the opening
tile takes up to 229 cycles, so such bands also miss 192. A long image row is
sent as long bands.

The sustained run of the testbench (``test=workload``) measures the rate. It
sends four bands of 8 tiles with three band changes, the fetcher always valid
and the back end always ready. It prints ``FIGURE cycles_per_tile`` with the
cycles between the tlast beats of the first and the last tile, divided by the
number of tiles less one and rounded up, and it checks that no tile inside a
band takes longer than T = 168 cycles. Over B bands and K tiles the figure is
``ceil(T + C (B - 1) / (K - 1))``, which gives 174 for four bands of 8.


Clocks, resets and crossings
============================

.. list-table::
   :header-rows: 1
   :widths: 14 14 22 22 28

   * - clock
     - port
     - func
     - shift
     - uncertainty (setup, hold)
   * - ``clk``
     - ``clk``
     - 943 ps
     - 5.0 ns
     - 28 ps, 8 ps
   * - ``cfg_clk``
     - ``cfg_clk``
     - 5.0 ns, asynchronous to ``clk``
     - 5.0 ns
     - 28 ps, 8 ps

All registers live in the core domain. The ``cfg_clk`` domain holds only the
register port side of ``psm_cfg_bridge``. Each access crosses by a four-phase
level handshake.

.. list-table::
   :header-rows: 1
   :widths: 36 20 44

   * - signal
     - direction
     - method
   * - request level
     - cfg_clk to clk
     - ``psm_sync``
   * - address, write enable, write data
     - cfg_clk to clk
     - taken with the request, held until the request level falls, qualified
       by the request level, no reset
   * - acknowledge level
     - clk to cfg_clk
     - ``psm_sync``
   * - read data
     - clk to cfg_clk
     - loaded with the acknowledge, held by the core side, no reset
   * - ``rst_n``
     - pin to clk
     - ``psm_sync``
   * - ``cfg_rst_n``
     - pin to cfg_clk
     - ``psm_sync``

Crossing paths are bounded by a ``set_max_delay`` of one ``clk`` period with
hold cut. The address and write data change no later than the ``cfg_clk`` edge
that raises the request level and are used no earlier than two ``clk`` edges
after it, and the read data change with the acknowledge level. A bound of one
``clk`` period keeps each of them ahead of its qualifier.

The cfg side lowers its request level as soon as it sees the acknowledge level,
without waiting for the host to lower ``cfg_req``. A core reset after that point
cannot make the core serve the same request again.

Resets
------

Each reset (``rst_n``, ``cfg_rst_n``, active low) passes a ``psm_sync`` in its
domain, and the other flops that need a reset reset synchronously from the
synchronizer output. There is no asynchronous reset anywhere, so any flop can
be a scan flop. Datapath flops have no reset.

* A core reset alone clears the ``clk`` flops that have a reset. It drops the
  tiles in flight, cuts an output tile in progress, frees all slots and returns
  the registers to their reset values. The bridge read data register has no
  reset, because an acknowledge still in the synchronizer must find the data it
  qualifies. After the reset the core side serves no request for 24 ``clk``
  cycles, and the input drops beats until a band start.
* A ``cfg_clk`` reset alone clears only the cfg side of the bridge. The core
  registers keep their values. The held address and write data change no
  earlier than one ``cfg_clk`` period after the request level falls, when the
  core no longer loads them, so an access that the core is performing is not
  corrupted.

The port behaviour during and after each reset, the window in which ``cfg_ack``
can still rise after ``rst_n`` falls and the derivation of the 24-cycle wait are
given in the interface specification, section Resets.


Modes and test
==============

``func`` is the mission mode. ``shift`` shifts the scan chains at 200 MHz on
both clocks with ``scan_en`` = 1 and ``scan_mode`` = 1.

* There are 24 chains of at most 450 flops, and no chain mixes clocks. The
  ``cfg_clk`` flops, about 120, form chain 23. The ``clk`` flops, about 9,300,
  fill chains 0 to 22 at about 405 each, which leaves 10% of the 23 x 450 =
  10,350 places free.
* Scan flops are SDFH. They have a QN output only, so chains invert. The flow
  swaps them in and stitches the chains by location after placement.
* No chain ends on the first stage of a synchronizer, because its captured value
  is not predictable.
* Each clock gate has ``scan_en`` as its test enable, so all gated clocks run in
  shift.
* ``scan_mode`` = 1 selects the inverted raw reset pins in place of the
  synchronizer outputs, which makes both resets controllable in test.

``scan_in`` is unconnected and ``scan_out`` tied to 0 in the RTL until the
chains are stitched. Each chain then starts and ends on a buffer beside its
pins, like every other signal port, which gets its buffer at the floorplan.


Timing margins
==============

Input stream
  The tile fetcher is adjacent, and 943 - 380 - 28 = 535 ps remain from the pin
  to the port registers in the north band.

Output stream
  ``m_axis_tready`` arrives 470 ps after the clock and loads about 130 flop
  enables (the 128 data bits, ``tvalid``, ``tlast``, ``tuser`` and the skid
  control) directly. This path has 943 - 470 - 28 = 445 ps, less OCV (5% of the
  data path and of the clock insertion, some 20 to 35 ps), for the input buffer,
  the fanout tree and the enable mux. The output registers sit beside the south
  pins.

Register port
  The budget of 2.0 ns each way leaves 5000 - 2000 - 28 = 2,972 ps inside the
  block.

Shot buffer reads
  A read is a 218 ps access followed by the wire to the capture register in the
  channel beside the macro pins, which leaves over 600 ps of the cycle. Sample
  select and the move to the merge stage take the next cycle.

Macro inputs
  The macro model asks for 50 ps of setup and 50 ps of hold on each input. At FF
  the hold check needs 55 ps (50 ps with a 10% derate of the typical view) plus
  8 ps of uncertainty. An SDFHx1 beside the pin gives about 43 ps from clock to
  QN with early OCV, which leaves about -20 ps on each of the 854 driven macro
  inputs (488 on the shot buffers, 336 on the luma buffers, 30 on the queue).
  The SRAM clock pins are therefore hung on the register tree one buffer stage
  ahead of their staging flops. The early macro clock supplies most of the
  missing hold, and hold buffers repair the rest. Their count is recorded in the
  run record. The write side loses the same amount of setup from over 500 ps of
  slack, and the read side gains it (DR-6 in the design review).

The SRAM figures come from a typical-only abstract model (nominal 0.7 V, 25 C)
that is used at both corners. The figures above that rest on it are estimates.


Floorplan
=========

The outline is a rectangle, 1.5:1, wider east to west, sized for 48%
utilization of cells and macros at the first floorplan. The macros take
8,818 um2 by their LEF sizes:

* four fakeram_256x128 at 16.72 x 84 um, 5,617.9 um2
* two fakeram7_64x256 at 33.25 x 46.8 um, 3,112.2 um2
* one fakeram7_64x28 at 14.63 x 6 um, 87.8 um2

Trial synthesis gave 6,148 um2 of standard cells (run r01), so the core needs
(8,818 + 6,148) / 0.48 = 31,180 um2. We use a die of 219.51 x 146.34 um (1.5:1)
with a 1.08 um margin, which gives a core of 217.35 x 144.18 um (31,338 um2,
47.8% at sizing). The plan's estimate of 8,000 um2 of cells had given 229.5 x
153 um. The swap to scan flops adds about two points, so the first floorplan
reads 50.5%. The outline is fixed at RTL freeze from the trial figure. The
coordinates below are die coordinates in um from the south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - object
     - placement
   * - shot buffers
     - Four macros in a row in the east part, R0, pins facing west, at x 115.5,
       144.2, 173.0 and 201.7, y 36.1 to 120.1. Each has a 12 um channel on its
       pin side for its write staging and read capture registers, so the row is
       4 x (16.72 + 12) = 114.9 um wide and ends at the east core edge.
   * - input unit
     - North band above the shot buffers (y 120 to 146), under the input pins.
   * - luma buffers
     - North-west corner, y 98.5 to 145.3. The west one is MY at x 1.1, the east
       one R0 from x 46.3 to 79.5. Their pins face a channel of about 12 um
       between them that holds the register file write mux.
   * - search array
     - South-west, below the luma buffers. The register file and lanes form a
       grid, sample column c from west to east and lane dy from south to north.
       Each storage bit then fans out within its column, and the window select
       of a lane spans only seven neighbouring columns. The reference row runs
       north to south over all lanes. Adder trees and accumulators end each lane
       row on its east side, next to ``psm_best``.
   * - vector queue
     - Between ``psm_best`` and the realigner, at x 98.7 to 113.3, y 13.1 to 19.1.
   * - realigner merge and output registers
     - South band under the shot buffers, y 0 to 36, west of the keep-out.
   * - ``psm_regs``, bridge
     - Just inside the west edge, below the luma buffers.
   * - keep-out
     - The south-east 20 x 20 um of the die (x 199.5 to 219.5, y 0 to 20) for
       the process and temperature monitor of the chip, with a hard placement
       blockage and routing blockages on M1 to M4.

Macros sit on the core edge where they can, with a halo for taps and pin access.
The floorplan script finds and places them by queries on the design.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 30 14 22 34

   * - ports
     - edge
     - span
     - pins
   * - input stream (``s_axis_*``)
     - north
     - x 80 to 217.5 (the east end 2 um inside the die)
     - 262, about 0.53 um apart
   * - output stream (``m_axis_*``)
     - south
     - x 110 to 197.5 (2 um clear of the keep-out)
     - 133, about 0.71 um apart
   * - register port, clocks, resets, scan
     - west
     - below the luma buffers
     - 129

The input span starts east of the east luma buffer, so each input register can
sit beside its pin. The output span ends west of the keep-out. ``clk`` enters at
the middle of the west edge. Signals route on M1 to M7, and M8 and M9 carry
power only.

RTL freeze
----------

The RTL is frozen at commit a248ca1, the source of every run from r01 on. No
run since has called for an RTL change. From the freeze on, these are fixed:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - die
     - 219.51 x 146.34 um, 32,123.1 um2, origin at the south-west corner
   * - core
     - 217.35 x 144.18 um, 31,337.5 um2, 1.08 um inside the die on every side
   * - pins
     - as in the table above: sides, spans, order by bus and bit, layers M5
       (north and south) and M4 (west)
   * - keep-out
     - x 199.5 to 219.5, y 0 to 20

A later RTL change needs a reason from a report, a review or a failing test,
and must keep the outline and the pins. Release 1.1 changes the RTL only by
the patches of its ECO, which make applies to a copy (section Release 1.1). It
adds no port.


Power grid
==========

* Rails on M1 and M2 follow the standard cell rows. They stop at the keep-out,
  which holds no cells.
* Vertical M5 straps cross the rows and the horizontal M4 supply pins of the
  SRAMs. At least two straps of each net cross each macro.
* M8 (horizontal) and M9 (vertical) form the top mesh. M6 and M7 are used only
  as via landings, with cut pitches that meet the deck.
* The supply pins of the block are the M9 straps, where the chip grid lands.

Static IR drop at the power of the workload must stay within 3% of the supply
per rail (19 mV at 0.63 V). The macros are taken at 4 mW for each
fakeram_256x128, 3 mW for each fakeram7_64x256 and 0.5 mW for the
fakeram7_64x28, 22.5 mW in all. The four shot buffers draw 16 mW of it in the
east row, where we expect the drop to peak. The cell power comes from the
activity of the sustained run. The 3% is the share of this block. The drop of
the chip grid down to the M9 straps adds to it and belongs to the chip.


Clock tree
==========

* ``clk`` enters at the middle of the west edge and runs as a trunk to the
  centre of the register area.
* Clock gates sit at the register groups they gate: each register file entry,
  the lane stages, the accumulators, the reference block, the input staging and
  the realigner staging.
* The SRAM clock pins are left off the macro tree and hung on the register tree
  one buffer stage ahead of their staging flops, as derived under Timing
  margins.
* The targets at SS are an insertion delay below 300 ps and a skew below 30 ps.
* Port budgets count from the mean clock arrival at the registers, so the port
  registers must sit near the mean arrival. The south output registers, far from
  the clock entry, are the ones to watch (DR-9).
* ``cfg_clk`` has a separate small tree near the west edge.


Cell flavours
=============

LVT is the base flavour, for flops, clock gates and the delay buffers that
balance the clock leaves. The clock tree's own buffers are SLVT, which took
about 30 ps off the insertion delay (run r08). Elsewhere SLVT is used only
where repair needs it and is held at or under 32% of cells, counted by a
project script on the final netlist.


Release 1.1
===========

Release 1.1 adds one function. With ``EDGE_FLAG`` (bit 16 of
``SAD_THRESHOLD``) at 1, a shot whose winning vector lies on the edge of the
search range is flagged as well as one whose SAD exceeds the threshold. The
rule and its purpose are given in the interface specification, section Tile
flag. With ``EDGE_FLAG`` at 0 the block behaves exactly as release 1.0, bit for
bit at every port.

``EDGE_FLAG`` follows the threshold register by register. It is loaded with
each beat into the head and skid registers of the input, copied for the band at
its band start, tagged to every block slot of the band and selected for each
tile from the tag of block n. A band therefore uses the value in force when its
first beat is accepted, for all of its tiles, and a write during a band applies
from the next band.

.. list-table::
   :header-rows: 1
   :widths: 18 24 8 22 28

   * - module
     - register
     - flops
     - beside
     - contents
   * - ``psm_regs``
     - ``edge_flag_q``
     - 1
     - ``sad_threshold_q``
     - ``EDGE_FLAG``, reset to 0, read at bit 16
   * - ``psm_input``
     - ``head_edge_flag_q``
     - 1
     - ``head_threshold_q``
     - value with the beat in the head register
   * - ``psm_input``
     - ``skid_edge_flag_q``
     - 1
     - ``skid_threshold_q``
     - value with the beat in the skid register
   * - ``psm_input``
     - ``edge_flag_q``
     - 1
     - ``threshold_q``
     - copy for the band being loaded
   * - ``psm_input``
     - ``edge_flag_tag_q[3:0]``
     - 4
     - ``threshold_tag_q``
     - tag of each block slot
   * - ``psm_search_ctrl``
     - ``edge_flag_q``
     - 1
     - ``threshold_q``
     - value for the tile being searched, from the tag of block n
   * - ``psm_best``
     - ``shot_flag``
     - 0
     -
     - existing register, gains the edge term

The edge term tests the winning vector, which the running minimum of
``psm_best`` already holds, so it adds logic in front of ``shot_flag`` and no
pipeline stage. The flag reaches the vector queue in the same cycle as in
release 1.0, and the queue entry keeps its format.

``EDGE_FLAG`` is written through the bridge as bit 16 of the write data. The
bridge RTL carries all 32 bits, but synthesis of release 1.0 removed bits 16 to
31 of the held write data (``hold_wdata_q``, ``cfg_clk``) and of the access
register (``access_wdata_q``, ``clk``), because nothing read them. The pin
``cfg_wdata[16]`` reaches no cell in the routed database of release 1.0. The
ECO therefore also adds bit 16 of both registers, eleven flops in all, and
connects the pin. The new bit crosses from ``cfg_clk`` to ``clk`` as the other
write data bits do, under the same bound of one ``clk`` period. The read side
keeps its registers, and only the logic in front of bit 16 of the read data
register changes.

The RTL and scripts of release 1.0 stay as they are, so make still rebuilds its
database. The RTL changes are patches in ``eco/edge_flag``, which make applies
to a copy, and the ECO adds the new flops and gates to the routed database of
release 1.0 (run r12). It must keep the outline, the pins and the scan plan of
section Modes and test. Cell counts, placement, timing and sign-off figures of
release 1.1 are given in the ECO's run record.


Release 1.2
===========

Release 1.2 is release 1.1 at lower power. Its function, outline, pins, scan
chain order and the place of every logic cell are release 1.1's. The clock
network and the hold buffers are removed and built again from release 1.1's
final database, because the clock network drew 9.70 mW of the 21.5 mW that the
logic draws beside the SRAMs. In release 1.1 every tree buffer was a BUFx24
SLVT (1,315 of them, 7.90 mW), 1,136 delay buffers brought the early leaves up
to the latest one (1.34 mW), and 602 dummy loads evened out the leaves.

Clocking of release 1.2
-----------------------

Every register sits exactly two stages below the upper tree: a clock gate or
its stand-in, then a leaf buffer. Late leaves are made earlier by a stronger
leaf buffer, and early leaves later by a weaker one, so that the leaves meet
at their median rather than at the latest leaf.

.. list-table::
   :header-rows: 1
   :widths: 18 30 24 28

   * - level
     - cells
     - count
     - placement
   * - trunk
     - BUFx24 SLVT
     - 1
     - 3 um inside the ``clk`` pin, middle of the west edge
   * - upper tree
     - BUFx8, BUFx12f, BUFx16f SLVT, built as an H-tree by the tree builder
       over the gate stage's pins, no dummy loads
     - 47, four levels
     - wire balanced from the root to every gate stage pin
   * - gate stage
     - the 96 clock gates of the RTL (ICGx4, ICGx1 where a gate drives one
       leaf), their clones, BUFx6f SLVT branch buffers for ungated
       registers, and the SRAM clock pins
     - 96 gates, about 200 clones, 8 branches, 7 SRAMs
     - gates stay where release 1.1 placed them, clones and buffers at the
       centre of their loads
   * - leaves
     - BUFx2 to BUFx10, LVT, and BUFx8 and BUFx10 SLVT for the latest leaves
     - about 500
     - centre of their registers
   * - registers
     - the flops of release 1.1
     - 10,136 on ``clk`` and ``cfg_clk``
     - unchanged

* ``clk`` runs from the trunk buffer on M4 to M7 to the root near the centre
  of the gate stage's pins. The far east side and the shot buffers are reached
  by the H-tree like any other region, since its taps are balanced by wire
  from the root.
* A gate with more than two leaves is cloned, one copy for each pair of
  leaves, at the centre of that pair. The copies share the gate's enable, test
  enable and clock. In release 1.1 one gate drove up to 19 tree buffers across
  a register file entry, which made its registers the latest of the block.
  The two gates that are clocked by another gate (``u_realign``'s record
  gates, 19 registers each) drive their registers themselves, in the place of a
  leaf buffer.
* Leaves are cut from release 1.1's chain order, which stays frozen with the
  logic: the registers of one clock net in chain order, at most 30 within
  40 um of the first. A run of registers that a chain passes in a row thus
  shares one leaf, and only the shift hops between runs cross leaves (about
  860 of the 10,112 hops of the 24 chains). Short runs join a neighbouring leaf of the same net.
* The SRAM clock pins hang on the upper tree beside the gates, so the SRAMs
  are clocked two stages ahead of their staging flops. With a buffer of their
  own on the gate stage they led those flops by about 20 ps at FF, short of
  the lead that section Timing margins asks for, and the tree stage's hold
  repair met 480 SRAM inputs (finding R12-1 of the design review).
* ``cfg_clk`` gets the same two stages below a BUFx6f trunk and root.
* Leaf balancing sizes each leaf buffer a notch or two a round towards the
  median leaf at SS, in eight rounds, and never weakens a leaf whose slew is
  already 45 ps. A leaf that is still more than 12 ps early after that gets one
  BUFx2 ahead of its buffer.
* The leaves of the input stream registers (``head_data_q``, ``skid_data_q``
  and their neighbours, 12 leaves) aim 15 ps ahead of the median. Their data
  comes from the pins with no minimum input delay, counted from the mean
  clock arrival, so at the median their 512 inputs missed hold by 10 to 35 ps
  at FF. The port registers stay within the 30 ps of the mean that sign-off
  allows.
* The clock nets carry the rule ``clock_tree``: default width, double spacing
  on M4 to M7, where the clock routes, and each layer's own spacing on M1 to
  M3, where a clock net has only its pin landings. The router drops the taper
  of those landings when it reads a routed database back, so a double spacing
  there would show as markers in every later ECO route (run r14).

Estimates before the first routed run
-------------------------------------

The tree stage's figures rest on placement parasitics and come from the
stage's own log, ahead of its repair. The power estimate is
OpenSTA's default activity at TT on placement parasitics, scaled by the ratio
of sign-off's 9.70 mW to the same estimate's 9.61 mW for release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1 (sign-off)
     - release 1.2 (estimate)
   * - insertion at the flops, SS
     - 263.8 to 312.6 ps
     - 243.4 to 303.0 ps (mean 258.0)
   * - skew at the flops, SS
     - 48.8 ps
     - 59.6 ps
   * - insertion at the flops, FF
     - not recorded
     - 161.4 to 214.7 ps
   * - SRAM clock pins, SS
     - 203 to 247 ps
     - 221 to 236 ps
   * - clock slew at the register pins, TT
     - 50.6 ps
     - not estimated, since leaf sizing bounds slew at SS only (finding
       R12-6)
   * - ``clock_power_mw``
     - 9.70
     - 4.1
   * - ``power_mw``
     - 64.97
     - 59.4
   * - tree and delay buffers
     - 2,451 and 602 dummy loads
     - about 610, no dummy load
   * - hold buffers
     - 2,008
     - about 300 on the shift hops that cross leaves (one BUFx2 for every
       8 ps of FF skew over 5 ps), plus what functional paths need

The skew estimate misses the 30 ps target. Its tails are a few register file
leaves whose gate copies sit where the upper tree arrives late (up to 303 ps)
and the leaves of small gates near the root (243 ps). We take the tree to
routing with that miss listed, since the power goals are the purpose of the
release.


Release 1.3
===========

Release 1.3 is release 1.2's purpose with its clock network closed at
sign-off. Function, outline, pins, scan chain order and the place of every
logic cell are release 1.1's, as in release 1.2. Release 1.2 met its power
goals and failed hold at FF and TT and clock slew at TT (run r16). Run r17
traced the causes on 1.2's final database: the ECO stage's clock slew repair
put 26 buffers into the tree, six of them ahead of whole clock gates, which
made 1,062 registers the latest of the block and delayed input stream leaves
past the hold of their pins; the global route stage made 389 clock drivers
stronger and nothing balanced the leaves after it; an ICGx1 ahead of a large
leaf took up to 57 ps; and the upper tree's last level had long nets. Release
1.3 answers each by a change of the tree and of where it is balanced, not by a
later repair.

Clocking of release 1.3
-----------------------

The tree has release 1.2's levels. What changes is how the gate stage is sized,
how the upper tree ends, where slew is bounded and where the leaves are
balanced.

.. list-table::
   :header-rows: 1
   :widths: 18 32 20 30

   * - level
     - cells
     - count
     - placement
   * - trunk
     - BUFx24 SLVT
     - 1
     - 3 um inside the ``clk`` pin, middle of the west edge
   * - upper tree
     - BUFx8, BUFx12f, BUFx16f SLVT, built by the tree builder over the gate
       stage's pins, no dummy loads; last-level buffers up to BUFx24 SLVT,
       and split where that is not enough
     - about 50, five levels
     - wire balanced from the root to every gate stage pin
   * - gate stage
     - the 96 clock gates of the RTL and their copies, all ICGx4 LVT; SLVT
       ICGx4 where balancing makes a gate faster; BUFx6f SLVT branch buffers
       for ungated registers; the SRAM clock pins
     - 96 gates, about 200 copies, 8 branches, 7 SRAMs
     - gates where release 1.1 placed them, copies and branches at the
       centre of their loads
   * - delay
     - BUFx2 LVT, one to three ahead of a leaf that is early at the bottom of
       its ladder
     - a few dozen
     - at the leaf buffer
   * - leaves
     - BUFx2 to BUFx12f LVT, BUFx8 to BUFx12f SLVT
     - about 500
     - centre of their registers
   * - registers
     - the flops of release 1.1
     - 10,136 on ``clk`` and ``cfg_clk``
     - unchanged

* One gate cell. Every gate and gate copy is an ICGx4, also where it drives
  a single leaf. In release 1.2 a single-leaf gate was an ICGx1, so that its
  light load would not make it early, and leaf balancing then made its leaf
  stronger: an ICGx1 took 18.8 ps from its input to a BUFx4 leaf's input and
  41.3 ps (up to 57.4) to a BUFx10 SLVT leaf's (run r17). An ICGx4 took
  medians of 26.6 to 38.1 ps ahead of the leaves of the ladder (22.7 to
  42.4 ps in all). A single-leaf gate that comes out
  early is slowed by its own leaf, which balancing makes weaker, or by delay
  buffers ahead of the leaf.
* Gate and leaf are sized together. Balancing makes a late leaf faster by a
  notch up its ladder, but once the leaf is past the middle of its ladder,
  or where its gate is smaller than an ICGx4, the gate is made faster first;
  gates whose every leaf is late are made faster before any of their leaves.
  A gate copy, a cell of 1.3, goes up the ladder ICGx2, ICGx3, ICGx4, ICGx5.
  A gate of release 1.1 is a held cell, sized in place only: it takes ICGx4
  where its row has room beside the held cells, keeps its size where it has
  not, and is made faster by its SLVT twin, which has the same footprint and
  needs no room. The stage reports each held gate that keeps a smaller size.
* The upper tree's last level is kept short by the slew bound: a last-level
  buffer over it is made stronger, up to BUFx24 SLVT, and past that its net
  is cut in two, the far half on a copy of the buffer fed from the same
  net, so that the gates stay at the same depth. On r16's route, gate clock
  pins on six last-level nets read 64 to 107 ps of slew at SS. Sink
  clustering in the tree builder, which r17 tried, was tried again on
  release 1.0's placement: it cut the tree to two levels above the
  clusters, whose four level-2 nets ran 146 um to 10 to 14 cluster buffers
  each at 98 to 134 ps, and it spread the gate stage's inputs over 36 ps
  between the 5% and 95% points against 19 ps without it, so it is not used.
* Any net below the upper tree that its driver's strongest size leaves over
  the bound is cut the same way, a copy of the leaf, gate or branch taking
  the far half. A held gate's net is not cut, since its copy would stretch
  the net above it.
* Leaves are cut as in release 1.2: the registers of one clock net in chain
  order, at most 30 within 40 um. Only shift hops between leaves cross
  leaves. The input stream registers' leaves aim 10 ps ahead of the
  others' target, since their data comes from the pins with no minimum input
  delay. Release 1.2's 15 ps set them at the early end of the spread, 15 ps
  below the others, on release 1.0's placement as well; at 10 ps more of
  their inputs take a hold buffer.
* The SRAM clock pins hang on the upper tree beside the gates, as in release
  1.2.
* The clock nets carry release 1.2's rule ``clock_tree``: default width,
  double spacing on M4 to M7, and each layer's own spacing on M1 to M3.

Clock slew bounds
~~~~~~~~~~~~~~~~~

Sign-off allows 60 ps on a register clock pin at TT. In run r16, clock pins
that the flow's ECO stage read at 55 ps or less at SS on its own extraction
read up to 65.4 ps at SS and 63.2 ps at TT in sign-off's extraction, so a
bound on the flow's wires needs about 20% of margin. The corners share the
wires and the SS cells drive them more slowly, so a bound at SS is expected to
cover TT; r16's worst pins bear that out (65.4 against 63.2 ps), but r16's
databases are not kept, so the correlation pin by pin could not be taken from
it. The run record of 1.3 sets the flow's SS figure against sign-off's TT
figure pin by pin on 1.3's own route.

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - stage
     - bound at SS
     - what holds it
   * - tree stage, placement wires
     - 40 ps, leaves not made weaker past 40 ps
     - every clock driver over the bound is made stronger, a notch a round,
       and its net split past its strongest size, before and after the delay
       buffers, and balancing runs again after it
   * - global route stage, global-route wires
     - 45 ps, register clock pins only
     - drivers of register clock pins over it are made stronger, and their
       nets split past the strongest size, in passes that each end with an
       incremental global route, before the last balance, and made stronger
       once more after it; a net that cannot be split (behind a delay
       buffer) is listed
   * - ECO stage, the route's extraction
     - 50 ps
     - checked and listed, not repaired; a pin over it is mended in the
       stage that built its net. The flavour trim never takes a leaf back
       to LVT above 45 ps
   * - sign-off, its extraction
     - 60 ps at TT
     - the limit; 50 ps with 20% added is 60 ps

Where balancing runs
~~~~~~~~~~~~~~~~~~~~

Balancing runs three times, each time on the wires closest to the route that
the stage has, and each time with fewer levers.

* The tree stage balances on placement wires at SS: the slew bound first,
  which sets each driver's least size, then leaf and gate sizes and flavours
  in rounds of 3 ps tolerance (eight at most), delay buffers ahead of leaves
  still more than 10 ps early at the bottom of their ladder, the sizes and
  the bound again, and a second pass of delay buffers for leaves more than
  8 ps early, with four rounds of sizes after it. The leaves aim at the upper quartile of their
  middles, not the median. On release 1.0's placement the latest leaves, on
  the register file's gates and one branch, sat 22 ps after the median with
  their gate and leaf at the top of their ladders, behind the upper tree's
  latest taps, so the rest are brought up towards them.
* The global route stage balances after the global route, on global-route
  wires, in a session of its own: drivers of register clock pins over its
  slew bound are made stronger or their nets split, in up to three passes
  that each end with an incremental global route, so that a copy's net is
  routed before it is measured (splits without that route took the spread
  on global-route wires from 42.4 to 65.1 ps on release 1.0's placement);
  then the leaves are sized and flavoured in at most six rounds, each on
  the global routes as they stand, and the bound is checked once more by
  size alone. Only register clock pins are bounded there, the pins that
  sign-off bounds: on release 1.0's tree, register clock pins over 45 ps
  on global-route wires read at most 1.013 times that on its final
  extraction (run r19), while bounding the gates' and tree buffers' pins
  as well split 91 nets in run r18, each copy loading the cell above it,
  and took the spread from 35.2 to 44.4 ps. The cells that moved are
  routed again incrementally.
  That is the last change to the size, place or connections of any clock
  cell. The stage's timing and hold repair then runs in a second session on
  the balanced database, routed globally afresh, because the resizer refused
  its first command after clock cells were sized on global-route wires in the
  same session (EST-0104). A first version aimed the leaves on placement
  wires at targets moved by each leaf's difference between the two wires; on
  release 1.0's placement it left the spread at 45.0 ps on global-route wires
  against 42.4 ps before it, so the leaves are now sized on the global-route
  wires themselves.
* The ECO stage trims on the route's own extraction by flavour alone. A late
  leaf goes to SLVT, else its gate does; an early SLVT leaf goes back to LVT
  unless its slew would pass 45 ps, else its gate does. ASAP7's LVT and SLVT
  twins have the same footprint and pins, so nothing is placed or routed
  again. The ECO's timing and hold repair then see the clock as sign-off will.

After the global route stage's balance its clock cells are held like release
1.1's cells, and the stage writes a snapshot of the clock network: every clock
cell's size, place and orientation and every clock net's pins. The check
``balanced-clock-frozen`` compares the global route, ECO and final databases
with it and fails on any difference, so no cell is put into a clock net and no
clock cell is sized or moved after that balance.

Hold delay cells
~~~~~~~~~~~~~~~~

The kit's hold buffers HB1xp67 to HB4xp67 (LVT) are free for hold repair in
release 1.3's own stages. The project's setup bars every ``xp`` cell, as the
kit's flow platform does, whose configuration gives the reason as easing
congestion: the small cells pack more pins into a row. A trial on 1.2's tree
stage (run r17) put 811 hold buffers in at the tree and global route stages
with them against 1,625 without. Releases 1.0 to 1.2 keep the bar. In the
routed run of 1.3 (r19) every one of its 440 hold buffers is an HB4xp67; they
routed with no marker left, and sign-off's DRC and LVS, the scan shift check
and the views checks passed with them.

Hold
~~~~

Hold is repaired to 3 ps at FF on placement wires at the tree stage, on
global-route wires at the global route stage and on the route's extraction at
the ECO stage. The ECO stage no longer changes the clock, so its repair sees
the clock as sign-off will.

Estimates before the first routed run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the tree and global route stages on release 1.1's rebuilt database, the
global-route figures on the parasitics that the stage writes after its repair
(``make balanced-estimates``): run r18 (commit bb599a6), where the global
route stage bounded every clock sink pin, and run r19, where it bounds only
the register clock pins. The tree stage is the same in both. The power is
OpenSTA's default activity at TT, against 9.68 mW and 77.50 mW for the same
estimate on release 1.0's tree stage, whose sign-off read 9.70 mW and
64.9 mW.

.. list-table::
   :header-rows: 1
   :widths: 25 21 21 21 12

   * - figure
     - tree stage, placement wires
     - global route stage, r18
     - global route stage, r19
     - target
   * - insertion at the flops, SS
     - 247.8 to 284.0 ps (mean 264.8)
     - 258.7 to 302.1 ps (mean 281.1)
     - 259.4 to 301.2 ps (mean 278.6)
     - below 300 ps
   * - skew at the flops, SS
     - 36.1 ps
     - 43.5 ps
     - 41.7 ps
     - 30 ps, at most 48.8
   * - insertion at the flops, FF
     - 168.5 to 196.9 ps
     - 180.3 to 218.6 ps
     - not read
     -
   * - SRAM clock pins, SS
     - not split out
     - 214.2 to 229.0 ps
     - 212.3 to 227.1 ps
     - ahead of their staging flops
   * - register clock pin slew
     - 63.7 ps worst pin on any clock net
     - 56.3 ps at SS and 53.0 ps at TT, 39 over 45 at SS
     - 53.6 ps at SS and 51.2 ps at TT, 8 over 50 at SS (7 on one
       input stream leaf behind a delay buffer, which is not split)
     - 60 ps at TT
   * - hold endpoints under 3 ps before the route
     - 645 before repair
     - 10 at FF (worst +2.1 ps), none at TT
     - none under 0 at FF (worst +2.1 ps) or TT (+7.7 ps)
     - none under 0
   * - hold buffers
     - 390
     - 451 (42 input stream, 125 shift hops across leaves, 284 other)
     - 423 (42 input stream, 100 shift hops across leaves, 281 other,
       none on SRAM inputs)
     - at most 1,000
   * - clock network power, default activity
     - not estimated
     - 5.83 mW (total 74.29 mW)
     - 5.53 mW (total 73.98 mW)
     - ``clock_power_mw`` 5.5, ``power_mw`` 61.5

At every register clock pin of r18 the TT slew on global-route wires is at
most 0.954 of the SS slew, so the SS bound covers TT there. r18 did not start
the detailed route: the spread was close to 1.1's 48.8 ps with the route
still to come (release 1.0's tree read 37.9 ps on global-route wires and
48.7 ps on its final extraction), the latest flop was over 300 ps, and by the
ratio of 1.0's estimate to its sign-off the power was over both goals.

Run r19 starts it. Hold and clock slew, which sign-off judges, meet their
targets at FF and TT with margin on global-route wires, and on release 1.0's
tree register clock pins over 45 ps there read at most 1.013 times that on
the final extraction; the hold buffers are within their limit. The gaps that
stand are listed, each with its cause: the skew (41.7 ps against 30; the
latest leaves sit behind the upper tree's latest taps with their gate and
leaf at the top of their ladders, and the route may add to it as it did to
1.0's), the latest flop (301.2 ps against 300, the same leaves), and power,
where the same ratio gives about 5.54 mW for the clock network and 61.9 mW
for the block, just over the clock goal of 5.5 and over the block's 61.5; the clock
network is larger than 1.2's (gate copies, delay buffers and splits).


Release 1.4
===========

Release 1.4 is release 1.3 with one mend in the register port. Releases 1.0
to 1.3 load the held address, write enable and write data at the edge that
starts a request, one ``cfg_clk`` edge after the port register takes the rise
of ``cfg_req``. A host that is reset with the port in that cycle lets go of its
pins, and the request that the reset cuts can then perform whatever the pins
hold at the later edge, a write to any register included. In release 1.4 the
hold registers load at the edge that takes the rise of ``cfg_req``, whenever
the request level of the previous access is low, and stay until the request
level of their own access has fallen (interface specification, section
Timing). The change is the enable of the hold registers' clock gate
(``take`` in place of ``start``), with no register added. The bench run
``test=cfg_reset`` ends with a sweep that places a ``cfg_clk`` reset across the
period before and after the edge that takes a read request, with the host
driving a write of another register after it, and reads every register back
(``test=cfg_cut`` runs the sweep alone). Without the mend the sweep fails.

The other crossing fields were checked for the same pattern. The core's
access fields load from the hold registers at the edge that sees the
synchronized request level, the read data register loads at the edge that
raises the acknowledge level, and ``cfg_rdata`` loads at the edge that raises
``cfg_ack``. Each is taken at the same edge as the level that qualifies it or
earlier.

Layout of release 1.4
---------------------

The layout is a new run, not an ECO. Release 1.0's stages from synthesis to
global route place the mended function (release 1.1's patched RTL with the
mend) on release 1.0's floorplan, outline and pins, and release 1.3's stages
strip that database to its placed logic cells and build the clock network,
hold repair, route and ECO of section Clocking of release 1.3 on it. The
netlist carries the edge flag from synthesis, so release 1.1's ECO stage is
not part of this layout, while its patches still make the copy of the
sources. The LEF must equal release 1.0's.

Three steps differ from release 1.3's chain. The global route stage's repair
session, which routes the whole design afresh after the balance, bounds the
register clock pins at 45 ps at SS once more on its own routes, which are
the ones that the router follows, by a stronger driver or a split, with the
clock network held in place; on 1.4's placement the fresh routes put 148
register clock pins over 45 ps that the balance had left under it (run
record r20). The route stage takes the
clock rule off every leaf net whose register clock pins all read 45 ps or
less at SS on the global route stage's wires (578 of 1,187 ruled nets), and
the upper tree, the gate nets and the 4 leaves over that bound keep it.
After the ECO stage, a hold ECO stage of its own repairs hold once more on
the ECO's routed extraction, with the ECO's margin of 3 ps and hold cells,
places only the new buffers and routes only their nets
(``flow/crabapple_psm/hold_eco.tcl``); the final stage starts from its
database. The ECO's route redraws wires around its changes, and on 1.4's
first routed database it left one scan shift hop at -0.1 ps at FF. With
the rule on every leaf net, release 1.3's route took 94 min where a trial
without it took 44 (run record r19), and 1.4's first route ran at half of
r19's pace. The rule's wider spacing lowers coupling on the nets that keep
it, and sign-off judges the clock pin slew that the leaves reach without it.

The shift mode of sign-off leaves ``scan_en`` free, so that its paths to the
scan flops and to the test enables of the clock gates are timed against its
port budget of 40% of the 5 ns shift period at SS and FF. The flow repairs
hold on those paths in mission mode, where it frees the enable too.
