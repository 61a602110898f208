=====================================
Crabapple-PSM interface specification
=====================================

Crabapple-PSM takes four shots of a band of tiles on a 256-bit input stream and
sends one merged 16x16 tile at a time on a 128-bit output stream. Both streams
and all registers are in the ``clk`` domain. The register port is on
``cfg_clk``, which is asynchronous to ``clk``, and reaches the registers through
a request and acknowledge crossing. The design behind these rules is given in
the design specification.

This specification describes release 1.1, which adds one control bit
(``EDGE_FLAG``) to release 1.0. Text that differs from release 1.0 is marked
(release 1.1), and section Release 1.0 gives what that release does instead.
Releases 1.2 to 1.4 have the function of release 1.1, except where text is
marked (release 1.4).


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 17 7 7 10 14 45

   * - name
     - dir
     - width
     - clock
     - budget
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - 943 ps (func), 5.0 ns (shift)
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     -
     - core reset, active low
   * - ``cfg_clk``
     - in
     - 1
     -
     - 5.0 ns
     - register port clock, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     -
     - register port reset, active low
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk
     - 380 ps
     - input beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - clk
     - 380 ps
     - input beat taken when high with ``s_axis_tvalid``
   * - ``s_axis_tdata``
     - in
     - 256
     - clk
     - 380 ps
     - 16 samples, lane i at [16i+15:16i], lane 0 westmost, bits 15:14 of
       each lane ignored
   * - ``s_axis_tuser``
     - in
     - 3
     - clk
     - 380 ps
     - [1:0] shot, [2] band start
   * - ``s_axis_tlast``
     - in
     - 1
     - clk
     - 380 ps
     - last beat of a block (beat 99)
   * - ``m_axis_tvalid``
     - out
     - 1
     - clk
     - 470 ps
     - output beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - clk
     - 470 ps
     - output beat taken when high with ``m_axis_tvalid``
   * - ``m_axis_tdata``
     - out
     - 128
     - clk
     - 470 ps
     - two output sites
   * - ``m_axis_tuser``
     - out
     - 2
     - clk
     - 470 ps
     - [0] flag of the tile, [1] band start
   * - ``m_axis_tlast``
     - out
     - 1
     - clk
     - 470 ps
     - last beat of a tile (beat 127)
   * - ``cfg_req``
     - in
     - 1
     - cfg_clk
     - 2.0 ns
     - access request
   * - ``cfg_we``
     - in
     - 1
     - cfg_clk
     - 2.0 ns
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 8
     - cfg_clk
     - 2.0 ns
     - byte address
   * - ``cfg_wdata``
     - in
     - 32
     - cfg_clk
     - 2.0 ns
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - cfg_clk
     - 2.0 ns
     - access acknowledge
   * - ``cfg_rdata``
     - out
     - 32
     - cfg_clk
     - 2.0 ns
     - read data, valid while ``cfg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     -
     - 40%
     - scan shift enable and test enable of the clock gates
   * - ``scan_mode``
     - in
     - 1
     -
     - 40%
     - test mode, selects the raw reset pins in place of the synchronized resets
   * - ``scan_in``
     - in
     - 24
     - clk (23: cfg_clk)
     - 40%
     - scan chain inputs, unconnected in the RTL until the chains are stitched
   * - ``scan_out``
     - out
     - 24
     - clk (23: cfg_clk)
     - 40%
     - scan chain outputs, tied to 0 in the RTL until the chains are stitched

The budget is the external input or output delay, counted from the mean clock
arrival at the port registers. Percentages are of the clock period. Inputs are
driven by a BUFx4_ASAP7_75t_L, and outputs drive 5 fF (8 fF on the
``m_axis`` outputs).

Each input and output has a register next to its pin, with these exceptions:

* ``m_axis_tready`` loads the output register enables directly.
* ``scan_en`` and ``scan_mode`` are static test controls.
* ``scan_in`` and ``scan_out`` are the first and last flops of a chain.
* ``rst_n`` and ``cfg_rst_n`` go to the first stage of their synchronizers.

Both streams follow the AXI4-Stream rules, except that a core reset can lower
``m_axis_tvalid`` before the beat is taken.


Input stream
============

The fetcher sends a band of N tiles (N = ``BAND_TILES``) as N+1 column blocks.
Block k holds band columns 16k-8 to 16k+7, and lane i of each beat of the block
holds block column i. A block is 100 beats. For each raw row r from -6 to 21 the
beats carry shot 1, shot 2 and shot 3, then shot 0 when r is between 0 and 15.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - raw rows
     - beat of shot k = 1, 2, 3
     - beat of shot 0
   * - -6 to -1
     - 3(r+6) + k-1
     - none
   * - 0 to 15
     - 18 + 4r + k-1
     - 18 + 4r + 3
   * - 16 to 21
     - 82 + 3(r-16) + k-1
     - none

``s_axis_tuser[1:0]`` carries the shot of the beat. ``s_axis_tuser[2]`` (band
start) is 1 on beat 0 of block 0 of a band and on no other beat.
``s_axis_tlast`` is 1 on beat 99 of each block and on no other beat. A beat is
a valid band start when its band start bit is 1, its shot is 1 and its tlast is
0.

The input is in one of two states. In SYNC it waits for a band and drops beats.
In BAND it loads the blocks of a band, and after the last beat of block N it
expects a new band.

* A beat with band start, taken in SYNC or where a new band is expected, starts
  a band when it is a valid band start and ``BAND_TILES`` is not 0.
  Otherwise the beat adds 1 to ``DISCARD_COUNT`` (a band dropped for
  ``BAND_TILES`` = 0 is counted this way), it is dropped, and the input goes to
  SYNC.
* A band starts, and ``STATUS[0]`` falls, when its band-start beat leaves the
  input's registers and takes its slot. ``BAND_TILES`` and ``SAD_THRESHOLD``,
  with ``EDGE_FLAG`` (release 1.1), are those in force when that beat was
  taken.
* In SYNC, beats without band start are dropped and not counted, except for the
  first beat after a core reset (see below).
* A beat waits in the input's registers for a free block slot, or for a shot
  buffer or luma buffer that the search or the realigner is using. In SYNC only
  a band-start beat waits. The input takes two beats into its port and skid
  registers before ``s_axis_tready`` falls, in SYNC as in BAND. No beat is
  lost or reordered by these stalls.

A band whose blocks 0 to N all arrive gives tiles 0 to N-1.

Framing errors
--------------

While a band is loading, which is in BAND up to the last beat of block N,
these beats are framing errors:

* a beat whose shot differs from the one that the beat order expects
* a beat whose tlast differs from (beat = 99)
* a beat with band start

Where a new band is expected, a beat without band start is a framing error. A
beat with band start is handled there as in SYNC and is not checked against the
list above, so it adds at most 1.

Each framing error adds 1 to ``DISCARD_COUNT``. An error while a band is loading
cuts the band, and the block that was loading or expected next is marked
aborted. A band cut at block j, with blocks 0 to j-1 complete, gives tiles 0 to
j-2, and none when j is 0 or 1.

A failing beat with band start is then handled as a band start taken in SYNC.
It starts a new band at once, or it adds 1 more to ``DISCARD_COUNT`` and is
dropped. A band start in the middle of a band therefore adds 1 when it starts a
new band and 2 when it does not. Any other failing beat is dropped and the input
goes to SYNC.

After a core reset the input is in SYNC. If the first beat it takes has no band
start, ``DISCARD_COUNT`` adds 1 for the partial band, once.


Output stream
=============

A tile is 128 beats in raster order. Beat t (0 to 127) carries sites (x, y) and
(x+1, y) with y = floor(t / 8) and x = 2 (t mod 8).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - field
     - contents
   * - ``m_axis_tdata[15:0]``
     - R of site (x, y)
   * - ``m_axis_tdata[31:16]``
     - G of site (x, y)
   * - ``m_axis_tdata[47:32]``
     - B of site (x, y)
   * - ``m_axis_tdata[95:48]``
     - R, G and B of site (x+1, y), in the same order
   * - ``m_axis_tdata[127:96]``
     - 0
   * - ``m_axis_tuser[0]``
     - flag of the tile, on all 128 beats
   * - ``m_axis_tuser[1]``
     - 1 on beat 0 of tile 0 of a band, 0 otherwise
   * - ``m_axis_tlast``
     - 1 on beat 127

Colour fields are 16 bits with the 14-bit value zero-extended. Tiles leave in
band order and, within a band, west to east. ``m_axis_tready`` can follow any
pattern. The output keeps one beat per cycle while it is high, and no beat is
lost or repeated when it falls or rises.

A back end that sees ``m_axis_tuser[1]`` abandons any unfinished tile and starts
a new band. This is how it finds its place after a core reset, which can cut a
tile, and after a band cut by a framing error, which sends fewer tiles than the
band had. A band that gives no tile sends no band start.

Tile flag
---------

The search gives each of shots 1 to 3 a winning SAD and a winning vector
(dx, dy) in binned samples, as defined in the design specification, section
Search function. A shot is flagged in either of these cases:

* Its winning SAD is greater than the threshold of its band.
* ``EDGE_FLAG`` of its band is 1, and \|dx\| = 3 or \|dy\| = 3 (release 1.1).

The flag of a tile is the OR of the flags of its shots 1 to 3. It is sent in
``m_axis_tuser[0]``, kept in ``LAST_VECTORS`` and counted by ``FLAG_COUNT``.
The threshold and ``EDGE_FLAG`` of a band are the values in force when its
band-start beat was taken (section Input stream).

The second term marks a tile whose best match lies on the edge of the search
range (release 1.1). The true shift of such a tile may lie beyond the range, so
the back end should fall back for it as for a poor match. ``EDGE_FLAG`` changes
the flag alone. Vectors, tie-breaks and the output samples are the same with it
at 0 or 1.


Register port
=============

The register port uses a four-phase handshake on ``cfg_clk``.

1. The host drives ``cfg_addr``, ``cfg_we`` and ``cfg_wdata`` and raises
   ``cfg_req``.
2. It holds ``cfg_req`` high until it sees ``cfg_ack`` high, then lowers it.
   ``cfg_addr``, ``cfg_we`` and ``cfg_wdata`` must be stable at edge 0
   (section Timing).
3. The block lowers ``cfg_ack`` after it sees ``cfg_req`` low.
4. The host may start a new request once it sees ``cfg_ack`` low.

``cfg_rdata`` is valid while ``cfg_ack`` is high after a read. After a write its
value is not specified. Each access is acknowledged once.

Timing
------

Edge 0 is the ``cfg_clk`` edge that first samples ``cfg_req`` high. At edge 0
the bridge takes the address, write enable and write data together with the
request bit, and it holds them, without reset, until the request level of that
access has fallen (release 1.4). A host may therefore let go of these pins after
edge 0, for instance when it is reset with the port, without changing the
access. Releases 1.0 to 1.3 take them one edge later, when the request starts,
so there the host must hold them until it sees ``cfg_ack`` high.

The bridge starts a request when its port register holds ``cfg_req`` high, the
bridge is idle and the acknowledge level returned from the core is low. At that
edge, edge 1 at the earliest, it raises its request level. The core side
performs the access at most five ``clk`` edges later (two synchronizer stages,
one more if the first stage resolves late, a decode stage and the access edge)
and raises its acknowledge level together with the read data. Because five
``clk`` periods (4.7 ns) are shorter than one ``cfg_clk`` period, the first
``cfg_clk`` synchronizer stage takes the acknowledge one or two edges after the
start. The second stage and the ``cfg_ack`` port register follow.

``cfg_ack`` rises after edge 4, and no later than after edge 5, when the bridge
is idle and the core is outside its post-reset wait. A write takes effect and a
read samples its register at the core edge of the access. ``cfg_ack`` falls
after the edge following the one that samples ``cfg_req`` low.

The cfg side lowers its request level when it sees the acknowledge, without
waiting for the host. The core lowers its acknowledge level when it sees the
request level low. A new request waits in the bridge until that low level has
returned.

These rules need 5 Tc < Tg, and the 24-cycle wait after a core reset needs
4 Tg <= 22 Tc, with Tc and Tg the ``clk`` and ``cfg_clk`` periods. Both hold at
the rated periods (Tg = 5.3 Tc).


Register map
============

.. list-table::
   :header-rows: 1
   :widths: 8 17 12 14 49

   * - addr
     - name
     - access
     - reset
     - bits
   * - 0x00
     - ``ID``
     - RO
     - 0x5053_4D03
     - [31:8] ASCII "PSM", [7:0] ``SEARCH_RANGE``
   * - 0x04
     - ``BAND_TILES``
     - RW
     - 0
     - [9:0] tiles per band, taken with each band-start beat. 0 drops bands.
   * - 0x08
     - ``SAD_THRESHOLD``
     - RW
     - 0xFFFF
     - [15:0] threshold of the SAD term of the tile flag, [16] ``EDGE_FLAG``
       (release 1.1), 1 to add the edge term. Both are taken with each
       band-start beat.
   * - 0x0C
     - ``STATUS``
     - RO
     - live
     - [0] input in SYNC, [1] idle (no block slot busy and the output empty)
   * - 0x10
     - ``TILE_COUNT``
     - RO, WC
     - 0
     - [31:0] tiles sent (beats with ``m_axis_tlast`` taken)
   * - 0x14
     - ``FLAG_COUNT``
     - RO, WC
     - 0
     - [31:0] flagged tiles sent, for either term of the flag (release 1.1)
   * - 0x18
     - ``DISCARD_COUNT``
     - RO, WC
     - 0
     - [15:0] framing errors, band starts that start no band (also for
       ``BAND_TILES`` = 0) and a partial band after a core reset. A beat's
       error is counted in the cycle after the beat leaves the input's
       registers, which can be many cycles after it was taken while the input
       waits.
   * - 0x1C
     - ``LAST_VECTORS``
     - RO
     - 0
     - [18:0] vectors and flag of the last tile sent

WC means that a write of any value clears the register. Other writes to RO
registers are ignored. Unused bits read 0 and ignore writes. In the RW
registers these are ``BAND_TILES`` [31:10] and ``SAD_THRESHOLD`` [31:17]
(release 1.1). Addresses not in the table, including those that are not
multiples of 4, read 0 and ignore writes.

* ``STATUS`` shows the state of the block when it is read. After a core reset it
  reads 0x3 until the first band starts.
* The counters wrap around at their width.
* ``TILE_COUNT``, ``FLAG_COUNT`` and ``LAST_VECTORS`` change in the ``clk``
  cycle after the tlast beat of a tile is taken.
* The fields of ``LAST_VECTORS`` are vx1 [2:0], vy1 [5:3], vx2 [8:6],
  vy2 [11:9], vx3 [14:12], vy3 [17:15], each in 3-bit two's complement, and
  the flag [18].
* The ``BAND_TILES`` and ``SAD_THRESHOLD`` registers read back the value last
  written, ``EDGE_FLAG`` included (release 1.1), not the copy that a band in
  flight uses.


Resets
======

Both resets are asynchronous at the pins and synchronized inside, and both
clocks must run while a reset is asserted. Outside a reset either clock may
stop, except ``cfg_clk`` in the 24-cycle wait after a core reset. The other
domain waits for it. Each reset pin must be held low for at least four periods
of its clock. The reset of a domain takes effect within four edges of its clock
after the pin falls (two synchronizer stages, one more if the first stage
resolves late, and the clearing edge). It ends at the first edge at which the
synchronized reset is released. No port accepts a transfer while the logic
behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - port
     - core reset alone (``rst_n``)
     - cfg reset alone (``cfg_rst_n``)
   * - ``s_axis_tready``
     - Low during the reset. Beats taken before it falls are lost. It rises at
       the first ``clk`` edge after the reset ends, in SYNC, and beats are
       dropped until a valid band start.
     - No effect.
   * - ``m_axis_tvalid`` and the output beat
     - Low during the reset, and a tile in progress is cut. After the reset the
       first beat is beat 0 of tile 0 of a band, with
       ``m_axis_tuser[1]`` set.
     - No effect.
   * - registers
     - Cleared to their reset values. All tiles in flight and all block slots
       are dropped.
     - Keep their values.
   * - ``cfg_ack``
     - Can still rise within the window below. No access is served until 24
       ``clk`` cycles after the reset ends. An acknowledge already high stays
       high until ``cfg_req`` is seen low.
     - Low during the reset and until the next access is acknowledged.
   * - ``cfg_rdata``
     - Not changed by the reset. The core read data register has no reset.
     - Not specified while ``cfg_ack`` is low.

Acknowledge window after rst_n falls
------------------------------------

Let ``rst_n`` fall at t0, with ``clk`` period Tc and ``cfg_clk`` period Tg.

* The synchronized reset is asserted after at most three ``clk`` edges, and the
  acknowledge level clears at the next edge. It can be high until t0 + 4 Tc at
  the latest.
* The first ``cfg_clk`` synchronizer stage can take that level at an edge up to
  about t0 + 4 Tc. The second stage takes it one ``cfg_clk`` period later, and
  the ``cfg_ack`` port register one period after that.

``cfg_ack`` can therefore rise up to 4 Tc + 2 Tg after ``rst_n`` falls, which is
13.8 ns at the nominal periods. Since 4 Tc is less than Tg, this lies within
3 Tg, and we state the bound as 4 ``cfg_clk`` periods (20 ns) to cover edge
placement and metastable settling. After that ``cfg_ack`` does not rise until
the first access served after the reset.

Wait after a core reset
-----------------------

After a core reset ends, the core side serves no request for 24 ``clk`` cycles.
An acknowledge given just before the reset can take up to 4 ``cfg_clk`` periods
(20 ns, 21.2 ``clk`` periods, rounded up to 22) to reach the cfg side and retire
its request level, and the request synchronizer adds 2 ``clk`` cycles. During
the wait the read data register is not written, so an acknowledge still crossing
finds the data that it qualifies.

A request raised in the first ``cfg_clk`` cycle after either reset ends is
served once. After a core reset its acknowledge comes no earlier than 24 ``clk``
cycles after the reset ends. After a ``cfg_clk`` reset it follows the timing of
section Register port, once the returned acknowledge level is low.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - case
     - outcome
   * - a write clears a counter in the ``clk`` cycle in which it counts
     - The write wins. The counter reads 0 afterwards and the event is not
       counted.
   * - a read served in the same ``clk`` cycle as an update of its register
     - The read returns the value before the update.
   * - ``BAND_TILES`` or ``SAD_THRESHOLD`` (with ``EDGE_FLAG``, release 1.1)
       written while a band is in flight
     - The band keeps the values in force when its band-start beat was taken.
       The new value takes effect for the next band-start beat taken after the
       write. A write served in the cycle in which a band-start beat is taken
       is not seen by that band.
   * - a request pending through a core reset
     - If ``cfg_ack`` rises for it, which can happen up to the end of the
       window above, the access was performed before the reset (a write is then
       cleared by the reset) and it is not served again. Otherwise it is served
       once after the reset, with the post-reset value. An access is
       never returned as a mix of the two.
   * - a request pending through a cfg reset
     - The request performs nothing or the access whose fields were on the pins
       at its edge 0 (release 1.4), and it is not acknowledged. A request still
       high when ``cfg_rst_n`` ends is served as a new request, with edge 0 the
       first ``cfg_clk`` edge after the reset ends.
   * - input write and realigner read at one shot buffer
     - The realigner goes first. The input waits and ``s_axis_tready`` can fall.
   * - search read and input write at one luma buffer
     - The search goes first. The input writes in a later cycle and can stall.
   * - search push and realigner read at the vector queue
     - The order is free. An entry is not read before it is written.
   * - allocation and release of one block slot
     - A slot is allocated only after both its busy bits are clear, at the
       earliest in the cycle after the last release. The two releases of a slot
       can fall in the same cycle.


Release 1.0
===========

Release 1.0 is replaced in production by release 1.4, which with
``EDGE_FLAG`` at 0 behaves as release 1.0 at every port apart from the rules
marked (release 1.4). In release 1.0 bit 16 of ``SAD_THRESHOLD`` is unused,
so it reads 0 and ignores writes (unused bits [31:16]), and a shot is flagged
by its SAD alone. Every other rule in this specification that is not marked
(release 1.4) holds for both releases. Release 1.1 with ``EDGE_FLAG`` at 0
behaves exactly as release 1.0, bit for bit at every port. Software can tell
the two apart by writing 1 to bit 16 of ``SAD_THRESHOLD``, which reads back as
1 in release 1.1 only.
