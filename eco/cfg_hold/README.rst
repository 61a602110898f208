Register port fields
====================

Release 1.4 takes the register port's access fields (``cfg_we``, ``cfg_addr``
and ``cfg_wdata``) at the ``cfg_clk`` edge that takes the rise of ``cfg_req``.
Releases 1.0 to 1.3 loaded them one edge later, when the request started, so a
host that was reset with the port in that cycle could change the access that a
cut request performed, a write to any register included. The hold registers'
clock gate is now enabled by ``take`` (``cfg_req`` high, the port register low
and the request level of the previous access low) in place of ``start``. No
register is added.

Build
-----

The patches apply after those of ``eco/edge_flag/``, in name order, to a copy
of release 1.0's sources. ``make cfg-hold-source`` writes the copy in
``build/cfg_hold/source``, with release 1.1's cases and a design JSON for it.
The layout is a new run on that copy (``make cfg-hold-views``), not an ECO.

================  ==========================================================================
patch             contents
================  ==========================================================================
01_rtl.patch      the enable of the hold registers' clock gate in ``psm_cfg_bridge``
02_bench.patch    the cut request sweep, run by ``test=cfg_reset`` and alone by ``test=cfg_cut``
================  ==========================================================================

The bench allows twelve runs, so the sweep runs at the end of ``test=cfg_reset``
rather than as a thirteenth. It places the fall of ``cfg_rst_n`` at 15 points
from 4.2 ns before the edge that takes a read request to 4.975 ns after it,
holds the reset for 4.1, 5.0 or 5.9 periods, lets the host drive a write of
0x2A5 to another register after that edge, and reads every register back.
``make cfg-hold-unmended-bench`` runs ``test=cfg_cut`` on a copy without
``01_rtl.patch`` and passes only when the test fails there.
