===============================
Crabapple-PSM integration notes
===============================

Crabapple-PSM is delivered as one flat ASAP7 hard macro, ``crabapple_psm``. It
has two clocks, two resets, a 256-bit input stream from the tile fetcher, a
128-bit output stream to the image back end, a register port and 24 scan chains.
The ports and their behaviour are given in the interface specification.

The outline and the pin placement are fixed at RTL freeze (design
specification, section RTL freeze). The die is 219.51 x 146.34 um, with its
origin at the south-west corner and the monitor keep-out in the south-east
20 x 20 um. The input stream pins lie on the north edge, the output stream pins
on the south edge, and the register port, clocks, resets and scan ports on the
west edge. The supply pins are the vertical M9 straps, 1.6 um wide, with VDD and
VSS alternating every 10.8 um (one pair every 21.6 um).


Views
=====

``make views`` builds every view from a clean checkout with the installed
tools, under ``build/crabapple_psm/``. The views of run r07 come from the flow
of commit ab4804e.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - view
     - file
     - contents
   * - GDS
     - ``final/crabapple_psm.gds``
     - final layout, standard cells as instances, SRAMs as empty cells
   * - LEF
     - ``views/crabapple_psm.lef``
     - abstract with pins, M9 supply pins and obstructions, cut around the
       monitor keep-out on M1 to M4
   * - Liberty, SS
     - ``views/crabapple_psm_SS.lib``
     - timing model at SS, 0.63 V, 100 C
   * - Liberty, FF
     - ``views/crabapple_psm_FF.lib``
     - timing model at FF, 0.77 V, 0 C
   * - netlist
     - ``views/crabapple_psm.v``
     - final Verilog netlist with the stitched scan chains, without fill and
       tap cells
   * - SPEF
     - ``views/crabapple_psm_SS.spef``, ``_FF.spef``
     - extracted parasitics; the platform has one set of extraction rules, so
       the two files are the same
   * - SDC
     - ``views/crabapple_psm_func.sdc``, ``_shift.sdc``
     - constraints of the two modes, with the port budgets resolved against
       this layout

Each Liberty model is written in a session that loads its own corner alone,
from the functional constraints without ``set_driving_cell``. The SRAM macros
inside have a typical-only abstract model, so timing figures that rest on SRAM
paths are estimates.


Clocks and budgets
==================

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - ports
     - clock
     - budget (func)
   * - ``clk``
     - 943 ps (func), 5.0 ns (shift)
     - insertion below 300 ps and skew below 30 ps at SS (targets)
   * - ``cfg_clk``
     - 5.0 ns, asynchronous to ``clk``
     -
   * - ``s_axis_*``
     - ``clk``
     - 380 ps in and out
   * - ``m_axis_*``
     - ``clk``
     - 470 ps in and out, 8 fF load on outputs
   * - ``cfg_*``
     - ``cfg_clk``
     - 2.0 ns in and out
   * - ``scan_*``
     - ``clk``, chain 23 ``cfg_clk``
     - 40% of the period in and out

Budgets count from the mean clock arrival at the port registers of the block.
Setup uncertainty is 28 ps and hold uncertainty 8 ps on both clocks. Timing
assumes a BUFx4_ASAP7_75t_L driving each input and 5 fF on each output (8 fF on
the ``m_axis`` outputs). ``m_axis_tready`` has no port register and fans out to
about 130 flop enables inside the block. The chip must deliver it within its
470 ps budget, because the block has only 445 ps less OCV left for it.


Pins and layers
===============

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - ports
     - edge
     - span (die coordinates, um)
   * - input stream
     - north
     - x 80 to 217.5 (the east end 2 um inside the die)
   * - output stream
     - south
     - x 110 to 197.5, west of the keep-out
   * - register port, clocks, resets, scan
     - west
     - below the luma buffers (y 6 to about 96.5)

Signals route on M1 to M7 inside the block, and M8 and M9 carry its power mesh.
The block offers no routing tracks over it to the chip.

The supply pins (``VDD``, ``VSS``) are the M9 straps of the block mesh, where
the chip grid lands. Static IR drop inside the block stays within 3% of the
supply per rail, measured from these straps. The drop of the chip grid down to
the straps adds to it and must be budgeted by the chip.


Keep-out for the monitor
========================

The south-east 20 x 20 um of the block is left for the process and temperature
monitor of the chip. It holds no cells of the block and no routing of the block
below M5. The M5 power straps and signal routing on M5 to M7 of the block can
pass over it. The LEF must leave that corner free of obstructions on M1 to M4,
so that the chip can place the monitor and reach it on those layers across the
south or east edge.


Reset and test
==============

* ``rst_n`` and ``cfg_rst_n`` are active low and asynchronous at the pins. Each
  is synchronized inside the block. Each must be held low for at least four
  periods of its clock, with the clock running. Either can be asserted alone.
* After a core reset the register port serves no access for 24 ``clk`` cycles,
  and the back end must resynchronize on ``m_axis_tuser[1]``. The fetcher need
  not be reset with the block, because the input drops beats until a band start.
* ``func`` mode uses ``scan_mode`` = 0 and ``scan_en`` = 0.
* In ``shift`` mode both clocks run at 200 MHz with ``scan_mode`` = 1 and
  ``scan_en`` = 1. ``scan_mode`` = 1 also selects the raw reset pins, which must
  be held high while shifting.
* Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 22 hold
  ``clk`` flops and chain 23 holds the ``cfg_clk`` flops, each at most 450
  flops. The scan flops have a QN output only, so a chain can invert. Chain
  order, length and inversion come from the scan stitch report of the final
  run, which has not been produced yet.
* In the RTL ``scan_in`` is unconnected and ``scan_out`` is tied to 0. Only the
  final netlist has the stitched chains.
