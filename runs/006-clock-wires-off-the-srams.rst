Run 006: clock tree judged at global route
==========================================

Run 005 showed that the tree's estimated parasitics hide the misses, so each variant of the tree
stage was built from the placement of commit e074516 and routed globally in a scratch session (the
stage's commands up to the timing repair, then ``global_route`` and ``estimate_parasitics
-global_routing`` with the route stage's layer settings). The figures below are at SS on those
global-route wires, which read about 50 ps slower on average than the extracted tree. Port
registers are those that an input reaches or an output is driven from, reset and scan aside.

Variants
--------

A. The tree of run 005, as the tree builder leaves it.

B. Every tree buffer that legalization would push off an SRAM is moved to the side of most of its
   loads, a leaf buffer across an SRAM from its registers is moved to them, and a buffer whose
   driver stands across an SRAM is fed from a driver on its own side with the same level, the same
   clock gate and an arrival within 15 ps.

C. As B, but the buffers that feed the clock gates stay where the tree builder put them. The tree
   builder balances the 43 gates against the register tree through those buffers.

.. list-table::
   :header-rows: 1

   * - Variant
     - ``clk`` skew (ps)
     - Worst port register from the mean (ps)
     - Port registers over 40 ps
     - Register clock pins over 45 ps of slew
   * - A
     - 314.5
     - +151.3
     - 158
     - 48
   * - B
     - 214.6
     - +60.2
     - 152
     - 1
   * - C
     - 181.3
     - +45.2
     - 139
     - 0

In B the input stage's gate is fed through ``clkbuf_leaf_10_clk``, whose branch was moved across
``table0`` and takes 94 to 108 ps. C leaves the gate tree alone, and the remaining late port
registers are those of the input stage on that gate, at +41 to +45 ps on global-route wires. In A
they read +48 ps, and the extracted tree of run 005 had them within 15 ps of the mean.

Scan chains
-----------

After the tree, most hold repair was on shift paths between neighbouring flops on different clock
leaves: the stage inserted 3,589 hold buffers on variant B. The chains are now ordered by clock
leaf after the tree (``flow/scan_reorder.tcl``). Each chain keeps its flops and its path over the
die, and the flops of one leaf follow each other. This leaves 1,485 shift paths between leaves in
the 16 chains, and the stage inserted 1,927 hold buffers.

Decision
--------

Variant C is the tree stage of commit 8654c3a, and ``make signoff`` ran on a clean clone of it
(run 007).
