Run 012: slew margin and SRAM hold margin at the route stage, SIGNOFF PASS
=========================================================================

``make signoff`` in a clone whose build folder started empty, at the frozen outline. Synthesis,
floorplan, placement and clock tree ran at 4 threads on commit c3c18bc (their inputs are those of
run 011), the rest at 8 threads on the commits below, which changed only the route stage, the ECO
stage and the list of open items.

.. list-table::
   :header-rows: 1

   * - Stages
     - Commit
     - Change
   * - synthesis to clock tree
     - c3c18bc
     - none against run 011
   * - route, first attempt (stopped)
     - 9d4f076
     - slew repaired with a 25% margin, hold margin 22 ps on every path, ECO repairs slew first
   * - route, second attempt
     - 2293876
     - hold margin 15 ps as before, 25 ps into the SRAMs
   * - ECO to sign-off
     - 126fd0d
     - the transition row taken out of ``signoff/pending``

Placement and tree reproduced run 011 exactly: −1.7 ps at SS after placement, −7.7 ps after the
tree, clk minus clk_axi 29.8 ps at SS before routing.

Diagnosis
---------

Run 011 missed the 320 ps transition limit at 15 pins on two nets. Both met it on global-route
wires, where the route stage's ``repair_design`` judged them with no margin, and missed it once
routed round an SRAM. Its hold at FF was +0.6 ps on its own extraction, on the write data of a
table into table1, which had passed the route stage's 15 ps margin on global-route wires; the ECO
then had one hold buffer to add, and its route stopped on DRT-1231.

Fixes and attempts
------------------

``repair_design -slew_margin 25`` at the route stage found 62 slew and 1 fanout violations on
global-route wires, resized 36 cells and inserted 64 buffers on 43 nets.

The first attempt raised the hold margin of the route stage to 22 ps on every path. The repair
found 7,478 endpoints under it, most of them scan inputs between 15 and 22 ps. After 25 minutes
and three passes it had inserted over 5,000 buffers (+3.6% area), and its worst hold slack had
fallen back from 16.5 ps to 11.5 ps at ``detinv/work_d[11]``/D. It was stopped as not converging.

The second attempt keeps 15 ps on every path and gives only the paths into the SRAM pins 10 ps
more, as a hold uncertainty of 18 ps (the clock's own 8 ps plus 10) on the SRAMs' clock pins for
the repair. A probe on the tree database showed that a pin uncertainty replaces the clock's
(required time 338.11 ps became 348.11 ps at ``tables/table1/macro/wd_in[9]``), and that reading
the SDC again does not remove it, so the stage unsets it after the repair. The repair found 965
endpoints under the margin, worst −12.4 ps at ``tables/table0/macro/addr_in[0]``, and inserted
834 hold buffers.

Route stage, second attempt (its own summary, SS and FF)::

    global route, after repair
    slow   setup WNS     -6.4 ps  TNS      -11.2 ps   hold WNS     27.5 ps  TNS        0.0 ps
    fast   setup WNS    252.2 ps  TNS        0.0 ps   hold WNS     15.0 ps  TNS        0.0 ps
    detailed route, extracted
    slow   setup WNS      8.7 ps  TNS        0.0 ps   hold WNS      6.5 ps  TNS        0.0 ps
    fast   setup WNS    266.4 ps  TNS        0.0 ps   hold WNS      5.5 ps  TNS        0.0 ps
    slow   clk minus clk_axi    0.1 ps
    global route overflow 0, detailed route violations 0

The detailed route took about 55 minutes at 8 threads (25 GB), and its slew, capacitance and fanout
report on the extraction (``route_drv.txt``) listed no violator. The ECO found nothing to repair
(``eco: 0 cells added, 0 resized or moved, 0 nets to route again``) and passed the routed
database unchanged.

Sign-off
--------

``make signoff`` (8 threads, sign-off at ``-j 4``)::

    SIGNOFF PASS jcu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    pass setup/func/SS: 0.008671 ns, detinv/g_multiplier[0].operand_y[9] to detinv/product[0][32]
    pass hold/func/FF: 0.005541 ns, array/lane_operands[0].multiplier/y_re_for_real[31] to detinv/element_re[17]/SI
    pass slew/func/SS: 0 pins over; worst tables/place5413/A 0.2729 ns (at most 0.32)
    pass drop/VDD: 1.818 %, drop/VSS: 1.1694 %
    pass port_skew/func/SS/clk: 0.023464 ns; slew/func/TT (clocks): 41.249 ps
    pass mutants: 29 of 30 caught, control 20 of 20

``lock`` was not applicable because the clone had no locked limits beside it. With them in place,
``signoff run signoff/jcu.toml --only lock`` on the same clone passed (2 of 2 items). The project
checks all passed: four-state reset, scan shift through 16 chains, array sinks 21 with every clone
equivalent, starting utilization 55.3% (59.8% final), SLVT 28.1%, insertion difference 0.1 ps,
views (525 port bits).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 011
     - Run 012
   * - Setup at SS
     - +7.3 ps
     - +8.7 ps
   * - Hold at FF
     - +0.6 ps
     - +5.5 ps
   * - Signal slew at SS
     - 15 pins over, 342.7 ps
     - 0 over, 272.9 ps
   * - Static drop, VDD and VSS
     - 1.82%, 1.17%
     - 1.82%, 1.17%
   * - Clock port skew, ``clk``
     - 24.4 ps
     - 23.5 ps
   * - Clock slew at TT
     - 36.2 ps
     - 41.2 ps
   * - Sign-off clock skew
     - 60.4 ps
     - 61.9 ps
   * - Power, workload (estimate)
     - 49.8 mW
     - 49.8 mW
   * - Placed cells, cell area
     - 66,698, 9,991 um\ :sup:`2`
     - 66,771, 10,000 um\ :sup:`2`
   * - Sign-off
     - SIGNOFF OPEN, 27 passed
     - SIGNOFF PASS, 28 passed

The hold slack of +5.5 ps at FF is within the 4 to 6 ps that a chip's flat timing has read worse
than a block alone (R4-3 in ``doc/design_review.rst``); it is the figure handed to integration.

Forced ECO trial
----------------

To see whether the ECO's route now converges when it has work, the ECO stage ran on a copy of run
012's route database with a hold margin of 7 ps instead of 2 (4 threads, a scratch folder, not
part of the run's layout). It added one hold buffer, freed 17 fill and decap cells within 3 um and
rerouted 2 nets. Its detailed route began with 376 violations and 363 after the first pass, and
stopped in the second pass on DRT-1231 at pins that it had not touched
(``array/lane_operands[1].x_source[46]``/D and ``out_buffer/storage[6].word[31]``/SE), as in run
011. With the named and every scan-enable net destroyed (461 nets) the next attempt began with
4,750 violations, fell to 1,340 and 1,010 in the next passes, and then held at 363 from about the
fifth pass to the last (64th), where the router ended with 363 violations. The stage took 2 hours
15 minutes. It checks only that every net is routed, not the router's count, so it went on to write
its database; that database was not signed off, and the trial's layout was discarded.

The stage's route on a routed database therefore still does not converge when it has work: it
either stops on DRT-1231 or ends with violations, and the stage does not stop on the latter. In run
012 it had none. The 363 violations equal the count after the first pass of the first attempt,
which suggests markers that the router finds in the routed database as it reads it (sign-off found
no routing violation in run 012's own database); they were not examined. From the router's source as read (not run in a debugger): in search and repair a
worker takes in a pin where the net's existing wire ends on it inside the worker's box, and stops
with DRT-1231 when none of the pin's access points, computed again in the ECO session, lies in that
box. A wire that meets its pin at a point which the new pin access no longer offers would give
this, and would move with the workers' boxes from pass to pass, as the named pins do. It was not
shown. This stays open.
