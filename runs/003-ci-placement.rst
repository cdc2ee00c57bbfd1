Run 003: CI from a clean clone, through placement
=================================================

``bash .ci/run`` on a fresh clone of commit 524d92b, with an empty ``HOME`` and the locked limits
beside it, as CI runs it. It took 16 minutes 57 seconds and ended with ``11 passed, 0 failed``:

::

    pass signoff            (lock, design, bench, mutants)
    pass tests-bench        (12 runs)
    pass tests-floorplan
    pass tests-model
    pass tests-scripts
    pass tests-unit-array
    pass tests-unit-detinv
    pass tests-unit-regs
    pass place
    pass early
    pass floorplan

Synthesis gave 60,610 cells, 8,537 flops and 8,572 um\ :sup:`2`, 33.9% of them SLVT. The outline
rule gave a die of 207.414 by 130.410 um (core 205.254 by 128.250 um, 1.600:1) at 53.9% starting
utilization. After scan and repair 60,486 standard cells and 4,454 taps were placed, 56% of the
core with the macros, 28.7% SLVT. The worst setup slack at SS with ideal clocks was +3.8 ps on
``clk`` and +585.1 ps on ``clk_axi``. The congestion estimate showed no overflow (M2 36.9%, M3
24.3%). ``signoff run --early`` passed lock, placement (taps), sdc, constrained and exceptions.

The mutant check passed its bars with three survivors, listed in ``runs/README.rst`` under open
items, and the coverage check (run separately) passed lines and branches.

This commit's placement repair aimed at zero slack. With the 10 ps repair margin of the next
commit, the same RTL placed at +7.5 ps on ``clk`` and +585.1 ps on ``clk_axi`` in the development
build. Both are within the 50 ps that the trial netlist allows.
