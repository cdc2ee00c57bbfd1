Run 005: gated branches balanced, tree buffers pushed off the SRAMs
===================================================================

The clock tree and routing stages were reworked after run 004: the ``clk`` and ``clk_axi`` trees
are balanced against clock wires of 0.12 fF/um (the extracted figure), each SRAM clock pin gets a
leaf buffer of its own on the register tree, hold repair may use the kit's HB delay cells, and the
rows are filled before the detailed route. The stages ran from the placement of run 004 on the
development build (8 threads), and ``signoff run --only slack,clocks,electrical`` (4 cores) judged
the routed block. The power grid of that build still had the M9 straps of commit b6f81b7, so IR
drop was not judged.

Flow figures
------------

::

    final  slow   setup WNS    -30.8 ps  TNS      -35.3 ps   hold WNS      2.6 ps
           fast   setup WNS    212.1 ps  TNS        0.0 ps   hold WNS     -3.3 ps  TNS    -16.2 ps
           slow   clk minus clk_axi  -15.0 ps

The tree builder now puts the 43 clock gates on a tree of their own and delays the register tree
to match it, so the gated branches are balanced. At SS the registers behind the gates arrive
between 308 and 396 ps, and the free registers between 342 and 449 ps, with a mean of 352 ps.

Sign-off
--------

::

    fail setup/func/SS: -0.029359 ns, jm_valid to detinv/frame_state[1]$_DFF_P_/D; 2 of 17656
         endpoints miss
    fail hold/func/FF: -0.00328 ns, regs/event_count[3][20]$_SDFFCE_PN0P_/QN to
         axi_slave/s_axi_rdata[20]$_SDFFCE_PP0P_/D; 11 of 17656 endpoints miss
    fail port_skew/func/SS/clk: 0.096367 ns (at most 0.05), detinv/buffer_full$_SDFF_PN0_/CLK
         at 0.4486, mean 0.3523; 6 of 517 port registers over
    fail slew/func/TT: 150.35 ps (at most 60), tables/write_channel[0].word[62]$_DFF_P_/CLK;
         29 of 8537 pins over
    PASS electrical   13 of 13 items passed

A run of ``rtl`` and ``structure`` alone on the same layout found nothing under their pending rows
(the ``[[retimed]]`` and ``[[allow]]`` entries of run 004 hold), so both rows were removed.

Diagnosis
---------

Both clock misses are single leaves whose wires cross an SRAM.

- The Jones port registers of the determinant-reciprocal unit (``frame_state``, ``jm_ready``,
  ``buffer_full`` and others) sit on ``clkbuf_leaf_98_clk_regs`` at (94.2, 126.6) near the north
  edge. Its driver ``clkbuf_5_15__f_clk_regs`` stands at (54.8, 94.5), in the channel between
  ``table0`` and ``table1``. The routed net runs down that channel to y = 25 um, under the SRAMs,
  and back up on the east side, because M6 over ``table1`` is full of the SRAM buses. The leaf's
  stage takes 115 ps and its input slew is 222 ps, so the port registers are clocked 96 ps late.
  The setup miss from ``jm_valid`` follows: hold repair put five HB4 cells on that input path
  against the late capture clock.
- The tree builder set the branch point of ``clkbuf_4_1__f_tables/word_clk[0]`` on ``table1``, and
  legalization pushed the buffer to the macro's east edge at x = 76.7 um. Its seven registers
  stand at x = 53 um on the west side, so the leaf wire crosses the macro, and the slew at those
  clock pins is 150 ps at TT.

Estimated parasitics after the tree show neither miss (port registers within 24 ps of the mean),
while the global route does (207 ps of skew in ``route_global_clocks.txt``). The tree has to be
judged at global route.

Fix
---

``flow/cts.tcl`` now moves every tree buffer, leaves first, to the median of its pins, and off a
macro on the side of most of its loads, before legalization. Clock nets may also use M7, so that a
branch can go round a full M6 region. Run 006 shows the result.
