Run 011: placement density 0.85, gated subtrees balanced, ECO without rebuffering
===================================================================================

``make signoff`` in a clone whose build folder started empty, T in Q5.17 at the frozen outline.
Synthesis, floorplan, placement and clock tree ran at 4 threads, the rest at 8. The run took the
commits below as they landed, each stage from the commit named beside it.

.. list-table::
   :header-rows: 1

   * - Stages
     - Commit
     - Change
   * - synthesis to placement
     - 0f813a1
     - placement density 0.85 (was 0.60), ECO setup repair without rebuffering
   * - clock tree, route
     - 112484f
     - gated subtrees delayed to the free mean (R4-2), only a gate's own feed buffer held (R4-1)
   * - ECO to sign-off
     - 2135748
     - ECO frees fill further out when the legalizer finds no room (e41861c), and destroys the
       wires of every net that the router names in DRT-1231

Trials at global route
----------------------

Run 010 lost 100 ps between the tree (−5.1 ps at SS) and global route (−104.5 ps). Its worst path
ran from an OA21 of the determinant-reciprocal unit at (77.8, 91.5) through a repeater at
(50.7, 33.5) to an AO221 at (46.8, 102.3): at a density of 0.60 the placer had spread 3,483 of
the unit's 14,565 cells into the channels west of the two western SRAMs, and a net across an SRAM
column, whose M1 to M4 are blocked, was routed round its south end (the SRAMs start at
y = 45.3 um).

Each trial started from the floorplan of run 010 (the same netlist) at 4 threads and stopped after
the route stage's global-route repairs. Figures are the route stage's summary at SS.

.. list-table::
   :header-rows: 1

   * - Trial
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Wire usage
   * - Run 010, density 0.60
     - −104.5
     - −924.7
     - 23.43%
   * - Density 0.75
     - −81.2
     - −193.7
     - 20.65%
   * - Density 0.80
     - −14.8
     - −34.1
     - 20.19%
   * - Density 0.80, R4-1
     - −15.8
     - −26.2
     - 20.37%
   * - Density 0.85, R4-1
     - −6.2
     - −15.0
     - 19.97%
   * - Density 0.85, R4-1 and R4-2
     - −6.0
     - −10.0
     - 20.01%
   * - Density 0.90, R4-1 and R4-2
     - −35.0
     - −188.2
     - 21.21%

Global routing overflowed nowhere. At 0.80 the worst path went from the operand to the product
registers of the unit's multiplier with the capture clock 65 ps ahead of the launch clock, the
subtrees of the two gates having three and two levels. The tree stage now delays every gate whose
registers arrive on average more than 15 ps ahead of the free registers (at most four
``BUFx4_ASAP7_75t_L``). At 0.75 and 0.90 the worst paths ended on product registers placed away
from their adders, with 27 fF and 155 ps of slew on the last net. The run took 0.85 with both
clock changes. Its placement and tree reproduced the trial exactly (−1.7 ps after placement,
−7.7 ps after the tree, −6.0 ps at global route).

Route and ECO
-------------

The route stage ended with 0 overflow, 0 DRC markers and, on its own extraction, +7.3 ps of setup
at SS and +0.6 ps of hold at FF::

    slow   setup WNS      7.3 ps  TNS        0.0 ps   hold WNS      6.2 ps  TNS        0.0 ps
    fast   setup WNS    236.0 ps  TNS        0.0 ps   hold WNS      0.6 ps  TNS        0.0 ps
    slow   clk minus clk_axi    1.3 ps

The ECO found no setup miss and added one hold buffer for its 2 ps margin. Its first legalization
stopped on DPL-0036 with two fill cells freed (fixed in e41861c). Its detailed route then stopped on
DRT-1231 at the D pins of two output-buffer flops that it had not touched
(``out_buffer/storage[11].word[112]`` and ``storage[9].word[2]``), twice, because the stage looked
the escaped instance names up unescaped and never destroyed those nets (fixed in 2135748). With
the nets destroyed the route passed that point, and stopped in its first optimization pass on
``array/lane_operands[1].multiplier/x_re_for_real[13]``/D, then, with every scan-input net
destroyed, on ``array/lane_operands[0].x_source[74]``/D. The stage was stopped there, before its
last step (every signal wire), because the session had no time left for it. Each attempt took 10
to 20 minutes. A pin without an access point on a flop that no edit reached, and a different one
at each attempt, is not explained yet.

Sign-off
--------

The sign-off figures below are of the route database itself. In a copy of the build folder, with
every stage's inputs and hash unchanged, ``6_eco.odb`` and ``6_eco.spef`` were copied from
``6_route.odb`` and ``6_route.spef``, which is what the ECO stage writes when it has nothing to
repair, and ``make signoff`` (4 threads) ran from the finish stage on commit 2135748::

    SIGNOFF FAIL jcu (not signed off): 26 passed; failed: electrical, record
    fail slew/func/SS: 15 pins over; worst crossbar/_1411_/A1 0.3427 ns (at most 0.32)
    pass setup/func/SS: 0.007283 ns, detinv/g_multiplier[0].operand_y[12] to detinv/product[0][32]
    pass hold/func/FF: 0.000628 ns, tables/write_channel[0].word[13] to tables/table1/macro/wd_in[13]
    pass drop/VDD: 1.8181 %, drop/VSS: 1.172 %
    pass port_skew/func/SS/clk: 0.024351 ns; slew/func/TT (clocks): 36.247 ps

``record`` failed only because the figures had moved from run 007, and ``signoff run --record``
(groups bench, size, placement, routing, power, slack, exceptions and constrained) wrote them to
``runs/signoff.csv``. With the slew misses in ``signoff/pending`` and the new record, ``make
signoff`` on the same build gave ``SIGNOFF OPEN jcu (not signed off): 27 passed; open: electrical``.
All eight project checks passed: four-state reset, scan shift through 16
chains, array sinks 21 with every clone equivalent, starting utilization 55.3% (59.8% final), SLVT
28.2%, insertion difference 1.3 ps, views.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 009 (Q5.15)
     - Run 010
     - Run 011
   * - Setup at SS
     - −36.1 ps
     - −84.3 ps (route stage)
     - +7.3 ps
   * - Hold at FF
     - +2.4 ps
     - −11.3 ps (route stage)
     - +0.6 ps
   * - Static drop, VDD and VSS
     - 1.95%, 0.94%
     - not run
     - 1.82%, 1.17%
   * - Clock port skew, ``clk``
     - 43.3 ps
     - not run
     - 24.4 ps
   * - Clock slew at TT
     - 38.5 ps
     - not run
     - 36.2 ps
   * - Signal slew at SS
     - within 320 ps
     - not run
     - 15 pins over, 342.7 ps
   * - Power, workload (estimate)
     - not listed here
     - not run
     - 49.8 mW

The 15 slew misses sit on two nets: an ``INVx1`` driving 12 loads from x = 94 um across table1 to
x = 54 um (``crossbar/_0452_``), and a scan flop at x = 12 um driving three loads out to x = 83 um
(``array/_1852_``). Both met the limit on global-route wires and missed it once routed round the
SRAMs. They stand in ``signoff/pending``. The next step is slew repair with a margin at the route
stage, or ``repair_design`` in an ECO whose route converges.

The hold slack of +0.6 ps at FF leaves nothing for the chip's flat timing (R4-3 in
``doc/design_review.rst``), and is the figure handed to integration.
