Integration notes
=================

These notes are for placing the 16 copies of ``jcu`` on the correlator chip. The ports and
registers are specified in ``doc/interface.rst``.

Views
-----

``make finish`` writes the layout to ``build/jcu/jcu.gds``, and ``make views`` writes the other
hand-off views into ``build/jcu/views/``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``jcu.gds``
     - Layout. The kit has no layout of ``fakeram_256x128``, so the four SRAMs are empty cells
       that the chip's own SRAM layout replaces
   * - ``jcu.lef``
     - Abstract with pins and obstructions, supply pins on the M9 straps
   * - ``jcu_slow.lib``, ``jcu_typical.lib``, ``jcu_fast.lib``
     - Timing views, each written in a session with one corner loaded
   * - ``jcu.v``
     - Final netlist with scan
   * - ``jcu_<corner>.spef``
     - Parasitics of the final layout
   * - ``jcu.sdc``
     - Functional constraints

The timing of paths inside the SRAMs rests on the kit's typical-only view of ``fakeram_256x128``
with a 10% derate, so slack figures that cross an SRAM are estimates.

Clocks
------

``s_axi_aclk`` must be ``clk`` divided by two, with its rising edges aligned with those of ``clk``.
The block times the paths between the two clocks as synchronous paths and allows 20 ps of
difference between the arrivals at its two clock ports, which it adds to their setup and hold
uncertainty. The chip must deliver both clocks to every copy within that difference. The two trees
inside the block are balanced to within 30 ps of each other at every corner.

Power
-----

The supply pins are the M9 straps, VSS at x = 25 + 50i um and VDD at x = 50 + 50i um from the
die's west edge. The block's static drop was measured with one feed point at each supply bump of a
50 um grid, VSS bumps at (25 + 50i, 25 + 50j) um and VDD bumps at (50 + 50i, 50 + 50j) um. The 3%
limit is the block's own share. The drop in the chip's grid above M9 adds to it.

Resets and scan
---------------

``rst_n`` must be low for at least 8 cycles of ``clk`` and ``s_axi_aresetn`` for at least 4 cycles
of ``clk_axi``. After a compute reset the tables are cleared for 258 cycles, then loaded by the
solver, and the first swap makes them live. After a scan session the table contents are undefined,
so a compute reset and a full reload must follow it.

The 16 scan chains start at ``scan_in[k]`` and end at ``scan_out[k]``. Chain 15 runs on
``clk_axi`` and the others on ``clk``. The ASAP7 scan flop has only an inverted output, so a chain
inverts the data an odd or even number of times depending on its length. The chain order is in
``build/jcu/reports/scan_chains.txt``.
