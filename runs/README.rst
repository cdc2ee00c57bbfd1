Runs
====

Each run that decided something has a record beside this table. Slack is the worst setup slack on
``clk`` at SS unless the column says otherwise, and hold is at FF. Area is the standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um\ :sup:`2`)
   * - 001
     - bfbc4d8
     - placement
     - −3.1
     - −10.0
     - 
     - 0 (estimate)
     - 
     - 66,810
     - 9,469
   * - 002
     - bfbc4d8
     - clock tree, global route
     - −0.2
     - −0.2
     - +5.8
     - 0
     - 
     - 
     - 
   * - 003
     - 524d92b
     - placement (CI, clean clone)
     - +3.8
     - 0
     - 
     - 0 (estimate)
     - 
     - 60,486
     - 9,067
   * - 004
     - 02068be
     - GDS and sign-off (``make signoff``, clean clone, 96 min)
     - +14.0
     - 0
     - −39.7
     - 0
     - 0
     - 66,090 synthesized
     - 9,798
   * - 005
     - 02068be and the tree rework
     - GDS, ``signoff --only slack,clocks,electrical`` (development build)
     - −29.4
     - −32.5
     - −3.3
     - 0
     - 0
     -
     -
   * - 006
     - e074516 to 8654c3a
     - clock tree, global route (three variants, scratch sessions)
     -
     -
     -
     -
     -
     -
     -
   * - 007
     - 8654c3a
     - GDS and sign-off (``make signoff``, clean clone)
     - +25.6
     - 0
     - −2.3
     - 0
     - 0
     - 64,915 placed
     - 9,685
   * - 008
     - 8654c3a
     - ECO on the run 007 layout, stopped in detailed route
     -
     -
     -
     -
     - 569 (unfinished)
     -
     -
   * - 009
     - 94da56b
     - GDS and sign-off (``make signoff``, empty build folder)
     - −36.1
     - −42.0
     - +2.4
     - 0
     - 0
     - 66,090 synthesized
     - 9,691
   * - 010
     - 1004187
     - detailed route, stopped in the ECO stage (clean clone)
     - −84.3
     - −708.2
     - −11.3
     - 0
     - 0
     - 62,870 synthesized
     - 
   * - 011
     - 0f813a1, 112484f, 2135748
     - sign-off of the route database (ECO route stopped on DRT-1231)
     - +7.3
     - 0.0
     - +0.6
     - 0
     - 0
     - 62,954 synthesized (sign-off's count), 66,698 placed
     - 9,991
   * - 012
     - c3c18bc, 2293876, 126fd0d
     - ``make signoff`` in a clean clone: SIGNOFF PASS (ECO had nothing to repair)
     - +8.7
     - 0.0
     - +5.5
     - 0
     - 0
     - 62,954 synthesized, 66,771 placed
     - 10,000
   * - 013
     - 24dce98
     - ``make signoff`` in a clean clone, one commit at 8 threads: SIGNOFF PASS (ECO with work)
     - +8.7
     - 0.0
     - +9.1
     - 0
     - 0
     - 62,954 synthesized, 66,773 placed
     - 10,000
   * - 014
     - df3a99c
     - ``make signoff`` in a clean clone, one commit at 8 threads: clock gates on the SRAMs, 39.21 mW
       on the workload
     - +13.1
     - 0.0
     - +7.7
     - 0
     - 0
     - 63,597 synthesized, 68,648 placed
     - 10,188
   * - 015
     - 754d4a5
     - ``make signoff`` in a clean clone, one commit at 8 threads: timing models with the block's
       derates, flat check at 5 ps; layout identical to run 014
     - +13.1
     - 0.0
     - +7.7
     - 0
     - 0
     - 63,597 synthesized, 68,648 placed
     - 10,188
   * - 016
     - 9b7f8f6
     - ``make signoff`` in a clean clone, one commit at 8 threads: the slave refuses transfers from
       the first ``clk_axi`` cycle of a compute reset; new layout
     - +0.5
     - 0.0
     - +6.3
     - 0
     - 0
     - 63,227 synthesized, 67,214 placed
     - 10,053

``runs/signoff.csv`` holds the figures of run 016 as ``signoff run --record`` wrote them from its
build. Run 016's own ``make signoff`` failed only the ``record`` check, against run 014's figures
(wire length 4.5% shorter).

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - Run 004
     - Run 007
     - Run 012
     - Run 013
     - Run 014
     - Run 015
     - Run 016
   * - Four-state reset (Icarus), control outputs known after reset
     - none unknown
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - Scan shift through all 16 chains
     - no broken chain
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - Array register sinks on the final database
     - at most 24
     - 20
     - 20
     - 21
     - 21
     - 19
     - 19
     - 24
   * - Array clones equivalent
     - every clone
     - 548 proved
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - Starting utilization
     - 54%
     - 53.9%
     - 53.9%
     - 55.3%
     - 55.3%
     - 55.4%
     - 55.4%
     - 55.4%
   * - SLVT share of cells
     - at most 35%
     - 26.5%
     - 26.9%
     - 28.1%
     - 28.1%
     - 25.1%
     - 25.1%
     - 28.3%
   * - Mean insertion delay, ``clk`` against ``clk_axi``
     - within 30 ps
     - 36.6 ps
     - 7.3 ps
     - 0.1 ps
     - 0.1 ps
     - 9.8 ps
     - 9.8 ps
     - 9.1 ps
   * - Views: ports of LEF, Liberty and netlists agree, every arc timed
     - no fault
     - not run
     - pass (525 port bits)
     - pass (525 port bits)
     - pass (525 port bits)
     - pass (525 port bits)
     - pass (525 port bits)
     - pass (525 port bits)
   * - Flat timing of the views: parasitics complete, internal slack, model against flat
     - none missing, at least 0 (setup) and 2 ps (hold) inside, model at most 5 ps kinder (runs 013 and 014: at least 0, model at most 40 ps setup and 20 ps hold kinder)
     - not run
     - not run
     - not run
     - pass (hold +9.13 ps flat and alone, model 36.8 and 17.1 ps kinder)
     - pass (hold +0.55 ps flat and +7.67 ps alone, model 39.1 and 17.1 ps kinder)
     - pass (hold +4.97 ps flat and +7.67 ps alone, model at most 4.65 ps kinder)
     - pass (hold +6.33 ps flat and alone, model at most 4.84 ps kinder)
   * - SRAM clock pins, each driven by its own gate; arrivals and hold into the SRAMs at FF
     - own gate, hold at least 6 ps
     - not run
     - not run
     - not run
     - fails when run on its database afterwards (a buffer drives each pin)
     - pass (hold +8.8 ps or more)
     - pass (hold +8.8 ps or more)
     - pass (hold +18.8 ps or more)

Open items
----------

The mutant check passed its bars with three survivors in runs 003 and 004. The testbench now
catches two of them (a load condition of the sequencer's direction registers, and the AXI4-Lite
write data register's load condition), and a separate run with the new testbench caught 30 of 30
and 20 of 20. The third, the wait of a shadow-set write for the tail of old-set reads in
``rtl/jcu_tables.sv``, cannot be reached from the ports at ``NUM_CMUL`` = 4: the earliest write of
the next solution comes 2 cycles after the last read of the old set, and the mutant check proved
it equivalent. A second draw of mutants (``--seed 2``) leaves three survivors (``crossbar.c_stage[0]`` stuck at
1, ``sequencer.c_second_loaded`` stuck at 1 and the determinant-reciprocal unit's ``~stall`` stuck
at 1). No test at the ports can catch them at ``NUM_CMUL`` = 4, for the reasons given under the
limits of the coverage in ``doc/design_review.rst``. The default draw has no survivor with the
present testbench of run 011. In run 012 the default draw caught 29 of 30 and 20 of 20 (two
mutants set aside by the tool's rule); its one survivor is again the wait of a shadow-set write
for the old set's reads (``reads_pending[shadow_set]`` stuck at 0, ``rtl/jcu_tables.sv`` line
134), which the check did not prove equivalent in that run and which stays listed as unreachable
from the ports (R2-1 and R2-3 in ``doc/design_review.rst``). In run 013 the default draw caught 30
of 30 and 20 of 20 (three and one mutants set aside). Each of the four survivors is now caught by a
unit test at its module's ports with the mutant applied as a patch (``tests/unit/tables``,
``crossbar``, ``sequencer`` and ``detinv_stall``). The tables test needs a writer faster than the
determinant-reciprocal unit, so none of the four is shown reachable from the block's ports, and
the sign-off check, which counts only benches of the top, still lists them.

The ECO stage's detailed route stopped on DRT-1231 at pins that it had not touched, or ended with
violations, whenever it had work (runs 008, 011 and the forced trial of run 012). Every violation
left by that trial had a clock net with the tree's non-default rule on one side. The stage now
routes without those rules and restores them afterwards, and it fails on the router's count, on an
unreadable count and on more rerouted nets than its bound (run 013). The router does not report a
supply shape laid over a cell's pin, both fixed (a first planted case, which the stage passed), so
such a fault is left to sign-off's DRC and LVS.
``tests/eco/planted_short`` lays a VSS shape on M3 over other nets' wires, which the router can mend
by moving them, so it cuts the router to one pass and expects the stage to stop on the markers left,
the planted one among them. Whether the router mends that short given all its passes was not run.
The test needs a routed build and is not part of CI.

In run 014 the flat check read the block's worst internal hold at FF 7.1 ps worse flat than
alone; its test top paired the clocks' arrivals side by side, 4.4 ps harsher than the clock
contract at FF. Run 015's check holds the contract (+4.97 ps flat, +7.67 ps alone). The block's own
constraints drive both clock ports from the same cell while their loads differ by 11.5 fF, so alone
the paths between the clocks are timed 21 ps away from the contract at FF; not changed in this
release. The models read every port within 5 ps of flat with 0.35 ps to spare (run 015).

The register unit test (``tests/unit/regs``) fails its power-up case on seeds that its script does
not run: on seeds 12, 14, 15, 18, 19, 20, 25, 26, 27 and 30 of 1 to 30, "reset values of every
register" reads ``swap pulses is 1, expected 0`` at edge 95, with this RTL and the previous one,
because ``swap_request`` starts random before the compute reset acts and the test counts that
pulse. The script runs seeds 1 to 3, which pass. The early smoke test ``tests/unit/top/run.sh``,
which CI does not run, stops in its Verilator lint step on MULTIDRIVEN in ``rtl/jcu_array.sv``.

Run 007's two misses, hold at FF and the static drop on VDD, were closed in runs 009 to 012.
