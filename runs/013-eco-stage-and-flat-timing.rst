Run 013: an ECO stage that routes, 8 ps of hold, and flat timing of the views
===========================================================================

One ``make signoff`` in a clean clone of commit 24dce98, from an empty build folder, at the
Makefile's 8 threads in every stage and ``signoff run -j 4``, with the locked limits beside the
clone. It took 2 hours 22 minutes. Against run 012 the commit changes the ECO stage, the SDC from
which the timing views are written and comments of the tree and route stages, and it adds the
project check ``flat_timing``. Synthesis to the route stage reproduced run 012 exactly, as those
stages' inputs changed only in comments.

ECO route
---------

Every one of the 363 violations left by the forced ECO of run 012 (``eco_drc.rpt``) had a clock net
with the tree's non-default rule on one side, against VDD or VSS on M1 (150) or M2 (213). The tree
builder gives 109 nets near the roots the rules ``CTS_NDR_*``, with the default width and double
spacing on M2 to M7. Read back into a new router session, their pin stubs break the double spacing
to the rails, and the router's first pass over the whole block found them. The fill and decap cells
are placed ahead of the route stage's detailed route, so the router had seen them there, and
``drt::check_drc`` on the unchanged route database reported 693 markers of other kinds (end-of-line
keep-out, corner spacing) that neither the route stage nor the ECO reported, so it was not used.

The ECO stage now takes the rules off before its detailed route and puts them back after it. A trial
on run 012's route database with the new stage (8 threads, scratch folder) found 2 endpoints under
8 ps at FF, inserted 2 hold buffers and rerouted 4 nets::

    pin access 5 min 22 s
    pass 0    6 min 49 s    13 violations (M2 to M3 shorts, end-of-line, spacing)
    pass 1                   0 violations
    detailed route 1200 s, no DRT-1231
    fast   setup WNS    269.4 ps  TNS   0.0 ps   hold WNS   9.1 ps  TNS  0.0 ps
    slow   setup WNS      8.7 ps  TNS   0.0 ps   hold WNS  21.2 ps  TNS  0.0 ps

The wires of the 109 clock nets come back without their rule codes, so they differ from the route
stage's in encoding only. Compared by path codes and coordinates, with the rule codes left out, no
net outside the 4 touched ones changed. The stage now compares every other net so and fails past a
bound (100 nets, or 20 for each touched net). It also fails when the router's last count in its log
or the markers in ``eco_drc.rpt`` are not zero or cannot be read, and when a net is unrouted. The
widening of the reroute to every scan and then every signal net is gone; a pin without an access
point reroutes only its own net, twice at most.

Planted shorts
--------------

A VSS shape laid on M1 over the input pin of an inverter near the middle of the block, on run 012's
route database with a hold margin of 12 ps to give the stage work (9 buffers, 18 nets), was not
reported by the router: it ended with 40 violations after its first pass and none after the second,
and the stage wrote its database. The router appears not to check a supply shape against a pin,
both fixed, so such a fault is left to sign-off's DRC and LVS.

``tests/eco/planted_short`` lays a 2 x 2 um VSS shape on M3 in the middle of the block instead, over
other nets' wires, and cuts the router to one pass (``ECO_ROUTE_PASSES=0``, the router's last pass
index) with the same hold margin. On run 013's route database (4 threads, 22 minutes) the stage added 9 hold buffers,
rerouted 18 nets and stopped::

    eco: router's last count 112, 112 markers in eco_drc.rpt
    Error: eco.tcl, 396 the ECO route ends with 112 violations (112 markers)
    pass eco_planted_short (fails as it should): ..., 70 at the planted shape

It wrote no database. A first attempt with the router's last pass index set to 1 ran two passes
and was stopped to keep its memory clear of the release build's detailed route.

Timing views
------------

The flat check (below) first read the model's port paths up to 38.6 ps more kindly than flat at FF.
Written again from run 012's database without ``set_timing_derate`` in the model SDC, the three
models were byte for byte the same, so ``write_timing_model`` ignores the derates and the models
are nominal. Without ``set_load``, the output arcs at SS fell by 27.5 to 28.8 ps, since the 10 fF
had been counted on top of the load that the top gives the pin. The model SDC now drops
``set_load`` as it drops ``set_driving_cell``.

Flat timing
-----------

On run 012's database, with models written without ``set_load`` (80 s for the check):

.. list-table::
   :header-rows: 1

   * - Figure
     - Flat
     - Block alone
   * - Internal setup at SS
     - 8.67 ps
     - 8.67 ps
   * - Internal hold at FF
     - 7.32 ps
     - 5.54 ps

Through the ports, the model read setup at SS up to 36.8 ps more kindly than flat at the inputs
(``s_axi_araddr[7]``), within 3.5 ps at the outputs, and hold at FF up to 17.1 ps more kindly at the
inputs and 11.1 ps at the outputs (``vis_ready``). The input checks of the model are nominal values
that the top's derates do not reach, while flat timing derates the block's paths behind them, and
each output has one clock-to-output arc, from the latest path. The check allows 40 ps of setup and
20 ps of hold, the margins that the integration notes give the chip. ``tests/flat/bad_inputs`` on
those views::

    pass views: RESULT flat_timing 0 PASS (79 s)
    pass spef_without_path (fails as it should): RESULT flat_timing 5 FAIL, fault: 67065 drivers of nets in u_jcu without parasitics at slow (50 s)
    pass kind_model (fails as it should): RESULT flat_timing 1 FAIL, fault: the model reads hold at fast more than 20.0 ps kinder than flat on 296 port paths (70 s)
    3 passed, 0 failed

The third case is run 012's own views, whose models still counted the output load (22.8 ps at
``vis_ready``).

Release build
-------------

Every stage ran at 8 threads. Placement, tree and route match run 012 (834 hold buffers at the route
stage, 0 overflow, 0 router violations). The ECO found 2 endpoints under 8 ps at FF, inserted 2
hold buffers, took 30 fill and decap cells out within 3 um, and routed 4 nets in 11 minutes after
4.5 minutes of pin access (13 violations after the first pass, none after the second). No other
net's wires changed. The stage took 20 minutes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Setup SS
     - Hold FF
   * - synthesis to clock tree
     - 06:29
     - 
     - 
   * - route, extracted
     - 07:38
     - +8.7 ps
     - +5.5 ps
   * - ECO, extracted
     - 07:58
     - +8.7 ps
     - +9.1 ps
   * - finish, views
     - 08:05
     - +8.7 ps
     - +9.1 ps
   * - sign-off and project checks
     - 08:35
     - +8.75 ps
     - +9.13 ps

The build started at 06:13, so ``make signoff`` took 2 hours 22 minutes, a third of it in the
route stage's detailed route.

Sign-off
--------

``make signoff`` (8 threads, sign-off at ``-j 4``)::

    SIGNOFF PASS jcu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    pass setup/func/SS: 0.008746 ns, detinv/g_multiplier[0].operand_y[9] to detinv/product[0][32]
    pass hold/func/FF: 0.00913 ns, input_stage/chan[0] to crossbar/av_vis[100]/SI
    pass hold/shift/FF: 0.00913 ns, the same path
    pass slew/func/SS: 0 pins over; worst tables/place5413/A 0.2729 ns (at most 0.32)
    pass drop/VDD: 1.818 %, drop/VSS: 1.1694 %
    pass port_skew/func/SS/clk: 0.023496 ns; slew/func/TT (clocks): 41.247 ps
    pass mutants: 30 of 30 caught, control 20 of 20

Every project check passed (10 of 10): four-state reset, scan shift through 16 chains, array sinks
21 with every clone equivalent, starting utilization 55.3% (59.8% final), SLVT 28.1%, insertion
difference 0.1 ps, views (525 port bits) and ``flat_timing``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Flat
     - Block alone
   * - Internal setup at SS
     - +8.75 ps
     - +8.75 ps
   * - Internal hold at FF
     - +9.13 ps
     - +9.13 ps

The model read the port paths' setup at SS up to 36.8 ps more kindly than flat
(``s_axi_araddr[7]``) and 16.7 ps more harshly (``s_axi_wdata[14]``), and their hold at FF up to
17.1 ps more kindly (``s_axi_araddr[7]``; 11.1 ps at the outputs, ``vis_ready``) and 7.7 ps more
harshly (``vis_valid``). The worst flat port hold, −12.0 ps at ``s_axi_wvalid``, is a path of the
test top, whose launch flops hang on a buffer chain near the block's insertion delay; it is not
judged.

``signoff run signoff/jcu.toml --release -j 4`` on the same build, with the locked limits beside the
clone, took 25 minutes::

    SIGNOFF PASS jcu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run --record`` on the build wrote 16 figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 012
     - Run 013
   * - Setup at SS
     - +8.7 ps
     - +8.7 ps
   * - Hold at FF, ``func`` and ``shift``
     - +5.5 ps
     - +9.1 ps
   * - ECO
     - nothing to repair
     - 2 hold buffers, 4 nets
   * - Signal slew at SS
     - 272.9 ps
     - 272.9 ps
   * - Static drop, VDD and VSS
     - 1.82%, 1.17%
     - 1.82%, 1.17%
   * - Clock port skew, ``clk``
     - 23.5 ps
     - 23.5 ps
   * - Placed cells, cell area
     - 66,771, 10,000 um\ :sup:`2`
     - 66,773, 10,000 um\ :sup:`2`
   * - Mutants
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - Sign-off
     - SIGNOFF PASS, 28 passed (lock not applicable)
     - SIGNOFF PASS, 29 passed

Not checked
-----------

The router's handling of the M3 short given all its passes was not run. The seed-2 mutant
survivors of run 011 were not drawn again. The flat check times one copy of the block under a test
top with ideal top wires; the chip's own wires and its 16 copies are not part of it.
