Run 016: the slave refuses transfers from the first clk_axi cycle of a compute reset
====================================================================================

One ``make signoff`` in a clean clone of commit 9b7f8f6, from an empty build folder, at the
Makefile's 8 threads in every stage and ``signoff run -j 4``, with the locked limits beside the
clone. It ran from 09:30 to 12:38 UTC (3 hours 8 minutes), beside a CI dry run and a register unit
test at first. Detailed routing took 65 minutes and the ECO stage 32. Every figure that crosses an
SRAM, and the power, is an estimate, because the SRAM has a typical view only.

Cause and fix
-------------

With ``rst_n`` first sampled low at an even ``clk`` edge E, the compute reset first acts at E + 2,
which is also a ``clk_axi`` edge. ``compute_in_reset`` is loaded at that edge, so the slave's
ready flops saw it one ``clk_axi`` edge late, and a write and a read offered from E + 2 were
accepted at E + 4. ``jcu_regs`` now also gives ``compute_reset_due`` (``~rst_n_local``), which is
high in every cycle that ends at an acting edge, and ``awready``, ``wready`` and ``arready`` are
loaded low while either flag is high. The response decode still reads ``compute_in_reset``.

The locked top-level testbench checks the three readies from ``reset_start + 4`` to
``reset_release + 4``. On the previous RTL it fails ``+test=reset`` (edge 13864) and ``+test=reset
+seed=4`` (edge 14176); on this RTL the 12 runs of ``design.json`` pass. ``tests/unit/regs``
(417 passed) fails the previous RTL at E + 4 and a copy that drops ``compute_in_reset`` from the
refusal at R + 4.

No constraint or flow file changed. The new path from ``regs/rst_n_local`` into the three ready
flops is timed between the clocks with the uncertainties that the SDC sets for every such path
(50 ps setup, 28 ps hold). Read on the final database with sign-off's parasitics:

.. code-block:: text

   setup SS  regs/rst_n_local -> axi_slave/s_axi_wready    +602.88 ps (worst of the three)
   hold FF   regs/rst_n_local -> axi_slave/s_axi_arready    +58.32 ps (worst of the three)

Verdicts
--------

.. code-block:: text

   make signoff (9b7f8f6):  SIGNOFF FAIL jcu: 28 passed; failed: record
                            project checks 10 passed, 1 failed (signoff); fourstate_reset,
                            scan_shift, array_max_sinks 24, array_clones, utilization_start_pct 55.4,
                            slvt_share_pct 28.3, clock_insertion_difference_ps 9.1, macro_clocks,
                            views_faults 0, flat_timing 0 passed

``record`` failed on one item, as expected for a new layout: wire length 368,804 um against run
014's 386,176 (bound 2%). Every other recorded figure was within its bound.
``runs/signoff.csv`` was then written from this build with ``signoff run --record`` and committed
in 5ed45ff. In the same clone at 5ed45ff, ``make signoff`` found every stage up to date and ran the
checks alone, and ``signoff run --release`` (its own output folder) ran on the same build beside a
CI dry run of 5ed45ff:

.. code-block:: text

   make signoff (5ed45ff):  SIGNOFF PASS jcu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
                            project checks 11 passed, 0 failed
   signoff run --release:   SIGNOFF PASS jcu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   CI dry run (.ci/run, clean clone, empty HOME): 16 passed, 0 failed

Against run 015
---------------

The change adds one gate's worth of logic, yet synthesis gives 370 fewer cells, and placement and
routing start from a different netlist, so every figure moved. Worst setup at SS fell from +13.1 to +0.5 ps, on a path
inside the determinant-reciprocal unit's multiplier that the change does not touch. The flow's ECO
stage repairs setup to 0 ps, which it reached after one upsizing and three Vt swaps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 015
     - Run 016
   * - Setup at SS (``func``)
     - +13.1 ps
     - +0.5 ps
   * - Hold at FF (``func``, ``shift``)
     - +7.7 ps
     - +6.3 ps
   * - Worst signal transition at SS (limit 320 ps)
     - 252.5 ps
     - 302.7 ps
   * - Clock slew at TT
     - 49.4 ps
     - 39.9 ps
   * - Port skew, ``clk``
     - 21.2 ps
     - 19.0 ps
   * - Insertion difference, ``clk`` against ``clk_axi``
     - 9.8 ps
     - 9.1 ps
   * - Static IR drop, VDD / VSS (estimate)
     - 1.69% / 1.14%
     - 1.68% / 1.10%
   * - Power on the workload (estimate)
     - 39.21 mW
     - 39.16 mW
   * - SLVT share
     - 25.1%
     - 28.3%
   * - Array register sinks (limit 24)
     - 19
     - 24
   * - Cells after synthesis / placed
     - 63,597 / 68,648
     - 63,227 / 67,214
   * - Standard-cell area
     - 10,188 um\ :sup:`2`
     - 10,053 um\ :sup:`2`
   * - Wire length
     - 386,176 um
     - 368,804 um
   * - Models against flat, worst kinder
     - 4.65 ps
     - 4.84 ps
   * - Internal hold at FF, flat (worst offset) / alone
     - +4.97 / +7.67 ps
     - +6.33 / +6.33 ps
   * - ``regs/counter[3]`` into the read data register, hold at FF, flat / alone
     - +4.97 / +16.86 ps
     - +11.66 / +23.21 ps

Synthesis of the previous RTL, repeated on this machine for comparison, gives run 015's netlist
(63,597 cells) with the same 8,643 flops as this RTL. The scan chains on ``clk`` therefore hold 569
or 570 flops in both runs, and the integration notes' figure of 562 or 563 was out of date; it is
corrected.

Models against flat
-------------------

Kinder / harsher in ps by port class (``scripts/flat_classes.py`` on the port tables of run 016's
check), a negative figure meaning never that way:

.. list-table::
   :header-rows: 1

   * - Port class
     - Setup FF, flops
     - Hold FF, flops
     - Setup SS, flops
     - Hold SS, flops
     - Setup FF, limits
     - Hold FF, limits
     - Setup SS, limits
     - Hold SS, limits
   * - resets and scan_en
     - 2.3 / 0.1
     - 0.8 / 1.7
     - 3.5 / 0.2
     - 1.6 / 2.2
     - 2.5 / -0.2
     - -0.1 / 2.6
     - 4.0 / -0.3
     - -0.3 / 4.0
   * - ``vis_*`` inputs
     - 1.9 / -1.6
     - -0.9 / 1.8
     - 4.3 / -2.7
     - -1.7 / 2.6
     - 2.0 / -2.0
     - -2.1 / 2.6
     - 4.0 / -4.0
     - -4.0 / 4.1
   * - ``vis_*`` outputs
     - -2.6 / 2.6
     - 2.5 / -2.5
     - -4.0 / 4.0
     - 4.0 / -4.0
     - -2.6 / 2.6
     - 2.5 / -2.5
     - -4.0 / 4.0
     - 4.0 / -4.0
   * - ``cor_*`` inputs
     - 2.0 / -2.0
     - -2.3 / 2.3
     - 4.0 / -4.0
     - -3.5 / 3.5
     - 2.0 / -2.0
     - -2.6 / 2.6
     - 4.0 / -4.0
     - -4.0 / 4.0
   * - ``cor_*`` outputs
     - -2.1 / 2.6
     - 2.5 / -2.0
     - -4.0 / 4.3
     - 4.3 / -4.0
     - -2.0 / 2.9
     - 2.9 / -1.9
     - -4.0 / 5.0
     - 4.8 / -3.9
   * - ``jm_*`` inputs
     - 2.1 / -1.3
     - -0.8 / 1.6
     - 3.3 / -2.5
     - -1.5 / 2.2
     - 2.5 / -2.0
     - -2.1 / 2.6
     - 4.0 / -4.0
     - -4.0 / 4.1
   * - ``jm_*`` outputs
     - -2.6 / 2.6
     - 2.5 / -2.5
     - -4.1 / 4.1
     - 4.0 / -4.0
     - -2.6 / 2.6
     - 2.5 / -2.5
     - -4.0 / 4.0
     - 4.0 / -4.0
   * - ``s_axi_*`` inputs
     - 0.0 / 0.1
     - 0.9 / -0.3
     - 0.7 / 0.5
     - 1.8 / -0.2
     - 0.2 / -0.1
     - -0.1 / 0.1
     - 0.4 / -0.3
     - -0.3 / 0.3
   * - ``s_axi_*`` outputs
     - -0.1 / 0.2
     - 0.3 / -0.1
     - -0.3 / 0.5
     - 0.7 / -0.4
     - -0.1 / 0.2
     - 0.2 / -0.1
     - -0.3 / 0.3
     - 0.4 / -0.3
   * - scan inputs
     - 2.3 / -0.1
     - 0.2 / 1.7
     - 3.5 / -0.4
     - 0.2 / 2.3
     - 2.5 / -0.2
     - -0.1 / 2.6
     - 4.0 / -0.4
     - -0.3 / 4.1
   * - scan outputs
     - -0.1 / 2.6
     - 2.5 / -0.2
     - -0.3 / 4.1
     - 4.0 / -0.4
     - -0.0 / 2.5
     - 2.4 / -0.1
     - -0.2 / 4.0
     - 3.9 / -0.2
   * - every port
     - 2.3 / 2.6 (scan_in[8]; jm_ready)
     - 2.5 / 2.3 (vis_ready; cor_ready)
     - 4.3 / 4.3 (vis_valid; cor_data[33])
     - 4.3 / 3.5 (cor_data[33]; cor_ready)
     - 2.5 / 2.9 (scan_in[8]; cor_data[57])
     - 2.9 / 2.6 (cor_data[57]; scan_in[7])
     - 4.0 / 5.0 (vis_valid; cor_data[57])
     - 4.8 / 4.1 (cor_data[57]; jm_data[0])

The worst model is 4.84 ps kinder than flat (hold at SS, ``cor_data[57]`` at the models' limits),
0.16 ps inside the 5 ps bound.

Left open
---------

Setup at SS has 0.5 ps to spare, the array's worst register drives 24 sinks against a limit of 24,
the worst signal transition at SS is 17 ps under its limit, and the models lie 0.16 ps inside the
flat check's bound. Hold at FF is +6.3 ps: the ECO's repair reached +8.2 ps on the extracted wires
before it routed its two hold buffers and four resized cells, and sign-off reads +6.3 ps after, 0.3
ps above the 6 ps that the notes allow for flat chip timing. Each passes, with less margin than run
015 had. A second layout run to recover margin was not made.
