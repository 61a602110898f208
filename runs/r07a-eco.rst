==========================
r07a: ECO on routed wires
==========================

The ECO stage (``flow/crabapple_psm/eco.tcl``, commit cecb0d4) on the r06
routed database: extraction, then ``repair_design`` and setup and hold repair
with 5 ps margins on the extracted wires, placement of the changed cells with
all others locked, their nets unrouted, an incremental global route, and a
detailed route. It did not finish.

Figures from ``build/crabapple_psm/eco/eco.log``::

    timing routed: setup WNS 24.9 ps TNS 0.0 ps at SS, hold WNS 1.8 ps TNS 0.0 ps at FF
    [INFO RSZ-0034] Found 10 slew violations.
    [INFO RSZ-0038] Inserted 15 buffers in 10 nets.
    [INFO RSZ-0046] Found 10 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 10 hold buffers.
    eco: 25 instances new, resized or moved by repair
    eco: 43 nets unrouted around 25 instances
        Completing 20% with 0 violations.
        elapsed time = 00:09:14, memory = 23623.41 (MB).
        Completing 30% with 744269 violations.
        elapsed time = 00:12:39, memory = 26269.19 (MB).
        Completing 40% with 744269 violations.
        elapsed time = 00:18:56, memory = 26773.32 (MB).

The repair itself was small: 15 buffers for 10 slew violations, and 10 hold
buffers that took the worst hold endpoint from +1.8 to +5.1 ps. The detailed
route of the 43 unrouted nets, however, reported 744,269 markers within the
first 30% of its first pass, on nets the ECO had not touched (``net4457``,
``scan_en_tree_0_606759``). A pass with that many markers would have taken
hours, so the run was stopped. The cause was not found. The incremental global
route ran in a session that had read the routed database, not the one that
made the guides, and printed nothing. That is the first thing to check.

The stage stays in the Makefile as ``make eco``, outside the chain to the final
stage, which now reads the routed database of r06 unchanged. The slew and hold
findings above stand as they are in the sign-off run (r07).

r07b: ECO with its own extraction session
=========================================

The second version of the stage (commit 5f01d70) saves the routed database
with its names separated, extracts it in a session of its own, and reads that
SPEF whole into each corner, so that the router's patches stay in the database
that is repaired. It also buffers every signal port whose net reaches a cell
other than a buffer, which the sign-off run r07 asked for on 15 ports.

Figures from ``build/crabapple_psm/eco/eco.log``::

    names: 15 nets renamed apart from ports, 444 instances apart from nets
    timing routed: setup WNS 24.9 ps TNS 0.0 ps at SS, hold WNS 1.8 ps TNS 0.0 ps at FF
    port buffers: 182 ports buffered
    [INFO RSZ-0034] Found 7 slew violations.
    [INFO RSZ-0038] Inserted 5 buffers in 7 nets.
    [INFO RSZ-0032] Inserted 10 hold buffers.
    eco: 197 instances new, resized or moved by repair
    eco: 392 nets unrouted around 197 instances
    [INFO DRT-0199]   Number of violations = 3230.
    Viol/Layer          M1     M2     M3     V3     M4     V4     M5     M6     V6
    Metal Spacing     2258    885      4      0      3      0      0      0      0
    [INFO DRT-0267] cpu time = 07:47:08, elapsed time = 00:46:29, memory = 23415.17 (MB), peak = 25736.00 (MB)

The SPEF now reads without missing pins, and the first pass of the route no
longer reports hundreds of thousands of markers, which points at the dropped
patches as the cause of r07a. It still ended with 3,230 violations, 2,258 of
them M1 spacing, although no signal routes on M1. That points at the placement
of the 197 new and resized cells among locked neighbours, which was not
checked further. The run was stopped five minutes into its second pass, which
on the full route had taken 48 minutes. The port rule buffered 182 ports where
sign-off named 15, and why it took the other 167 was not traced either. A
detailed route pass over the whole design takes about 45 minutes even for 392
nets.

r07c: the cause of the M1 markers
=================================

The ECO procedures of commit 870d01b, on a copy of the r07 routed database, at
4 threads. The repair changed 33 cells (15 port buffers, 7 slew buffers and one
resize for 8 slew misses, 10 hold buffers) and unrouted 62 nets. Legalization
placed all 33 within 9.5 um of their targets, and ``check_placement`` was
clean.

.. list-table::
   :header-rows: 1

   * - router pass
     - mode
     - minutes
     - violations
     - M1 spacing
   * - 0
     - incremental, whole die
     - 25.2
     - 552
     - 274
   * - 1
     - incremental, whole die
     - 30.4
     - 417
     - 274
   * - 2
     - incremental
     - 5.9
     - 417
     - 274
   * - 3
     - DRC mode
     - 5.8
     - 0
     - 0

The M1 markers are the new V1 landings and patches of the open nets against
the landings that untouched neighbours already have on the same or the next
cell. In its incremental passes the router never rips up a net that has wires,
so the markers stay until the first pass in DRC mode, which cleared them all.
r07b was stopped in its second pass, before that. Placement padding was tried
(one site each side) and made no difference, so it was dropped.

This run did not save a database. To shorten the whole-die passes, about
47,000 nets far from the changes had been made special, so that the router
skipped them. The router does not read the ordinary wires of special nets, so
it could have routed over them unseen, and after pass 3 it crashed while
writing access points. That shortcut is not in the stage. The committed
stage on the same copy reached the same 15 ports, 33 cells and 62 nets and was
stopped at pin access, because the route stage of r08 held 22 GB at the time and an
ECO route needs 20 to 25 GB. A clean ECO route with the committed stage has not
been shown yet.
