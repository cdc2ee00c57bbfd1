Run 015: timing models that carry the block's derates
=====================================================

One ``make signoff`` in a clean clone of commit 754d4a5, from an empty build folder, at the
Makefile's 8 threads in every stage and ``signoff run -j 4``, with the locked limits beside the
clone. It ran from 22:13 to about 01:50 UTC (3 hours 37 minutes), beside a CI dry run of the same commit, a run of ``tests/flat/bad_inputs`` on run 014's views and short probes; the three timing-view sessions took 15 minutes side by side. Every figure that crosses an SRAM, and the power, is an estimate, because the SRAM
has a typical view only.

Against run 014 the commit changes no RTL, constraint or layout stage. It changes how the timing
views are written (``flow/timing_view.tcl``, ``flow/model_arcs.tcl``, the three corner sessions
side by side in ``mk/backend.mk``) and the flat check (``scripts/flat_*``). The layout stages
gave the same database as run 014: the synthesized netlist and the placed DEF have the same checksums as run 014's, and so does the final DEF (``cmp`` equal), and ``runs/signoff.csv``, recorded from run 014, is true of it unchanged.

Verdicts
--------

.. code-block:: text

   make signoff:  SIGNOFF PASS jcu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
                  project checks 11 passed, 0 failed (signoff, fourstate_reset, scan_shift,
                  array_max_sinks 19, array_clones, utilization_start_pct 55.4, slvt_share_pct 25.1,
                  clock_insertion_difference_ps 9.8, macro_clocks, views_faults 0, flat_timing 0)

``signoff run signoff/jcu.toml --release -j 4`` on the same build, with the locked limits beside the
clone (about 32 minutes):

.. code-block:: text

   SIGNOFF PASS jcu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The models
----------

``write_timing_model`` still writes each model's pins, in a session with its corner alone, from
``jcu_model.sdc`` (the functional constraints without driving cell and load). ``flow/model_arcs.tcl``
then times the block in the same session and replaces every data pin's arcs:

- Setup and hold of the 300 timed inputs with the block's derates kept (data 1.05 late and clock
  0.95 early for setup, the reverse for hold, the SRAM at 1.10 and 0.90), the cells' own checks and
  no clock uncertainty, each from the worst path that starts at the input with an input delay of 0
  against its clock, at clock-pin transitions of 5, 20 and 40 ps and input transitions of 5, 20
  and 80 ps.
- Clock to output of the 216 timed outputs, nominal, at the same clock transitions and at 1.44 to
  92.16 fF outside the pin, the latest arrival in ``jcu_<corner>.lib`` and the earliest in
  ``jcu_<corner>_min.lib``. The table's load index is the pin's own capacitance (its wire inside
  the block, which the timed delays already carry) plus the load outside.
- ``max_transition`` 80 ps on every data input and 40 ps on the clock pins, ``max_capacitance``
  of the pin's own capacitance and 20 fF on every output.

Before it writes, the session sets the derates, transitions and loads back to
``write_timing_model``'s conditions and recomputes its values: the input checks agreed within
0.000 ps at all three corners. The clock-to-output delays differ by up to 13.9 ps at SS, 9.2 ps at TT and 6.6 ps at FF, always later,
because ``write_timing_model`` loses most of the wire between an output's driver and its pin
(``s_axi_rdata[24]``: 4.6 fF and 13.2 ps of wire at SS with 20 fF outside).

Three OpenSTA 3.1.0 behaviours were found on the way, each on run 014's views:

- ``set_load`` on a port after the timing is up to date leaves the port net's delay at the old load
  (or without its parasitics), until the net's parasitics are read again. The session reads the
  521 port nets' SPEF again after each change of load.
- Two timing groups between the same pins: OpenSTA uses the first for both max and min analysis,
  so an earliest clock-to-output arc beside the latest one was ignored (``vis_ready`` hold at SS
  still 26.2 ps kind). Hence the ``_min`` twin, read with ``read_liberty -min``.
- The slack property of a pin can differ from the worst path through it: at the top flop of
  ``s_axi_wdata[3]`` it read 1,859.13 ps in setup at SS where the worst path through the pin has
  1,815.95 ps. This explains TM-5: run 014's check read ``s_axi_wdata[3]`` 16.8 ps harsher than flat,
  while against the path the nominal model was 26.4 ps kinder, as its neighbours were
  (``s_axi_wdata[2]`` 25.9 ps). The check now reads path slacks from ``find_timing_paths``.

The three corner sessions took 15 minutes side by side.

Clock contract and internal hold
--------------------------------

Run 014's test top set ``clk_axi``'s latest arrival 20 ps after ``clk``'s latest and its earliest
20 ps after ``clk``'s earliest. A hold check from ``clk`` into ``clk_axi`` pairs ``clk``'s earliest
launch (37.93 ps at the block's pin at FF) with ``clk_axi``'s latest capture (62.35 ps), 24.4 ps
apart, and the two top trees share no cell, so no common path is credited. The test top now holds
the contract exactly: with ``clk_axi`` late, its latest arrival is 20 ps after ``clk``'s earliest;
with it early, its earliest is 20 ps before ``clk``'s latest.

The path named in run 014, timed with ``-from`` the ``regs/counter[3]`` registers ``-to`` the read
data register (figures ``counter_rdata_*`` of the check):

.. list-table::
   :header-rows: 1

   * - Hold at FF
     - Run 014's top
     - Run 015, contract, ``clk_axi`` late
     - Block alone
   * - ``regs/counter[3]`` into ``axi_slave/s_axi_rdata``
     - +0.55 ps
     - +4.97 ps
     - +16.86 ps
   * - Worst inside the block
     - +0.55 ps
     - +4.97 ps (``clk_axi`` early: +7.67 ps)
     - +7.67 ps

The 4.4 ps by which the old top was harsher is the spread of its own clock buffers at FF, and the
cause lay in the test top. What remains between flat and alone on this path lies in the block's
own constraints: they drive both clock ports from ``BUFx2_ASAP7_75t_R``, and the ``clk`` port
carries 14.2 fF against 2.7 fF at ``s_axi_aclk``, so alone ``clk`` reaches its pin 26.2 ps after
the edge and ``clk_axi`` 5.1 ps after it at FF. Alone, the paths from ``clk`` into ``clk_axi`` get
those 21 ps on top of the 28 ps of hold uncertainty, and the paths the other way lose them. The
ECO's hold target was left at 8 ps and the constraints as signed off: flat hold inside the block
is at least the 2 ps that the check now enforces (the ECO's 8 ps less the 6 ps that the notes allow
for flat timing). Repairing the block against the contract rather than against its driving cells
would move the repair between the two directions, which is a layout change that this release does
not make.

Models against flat
-------------------

Run 014's check, with its nominal models and the test top of its own (setup at SS and hold at FF
only, pin slacks, flops on the ports), by port class: kinder / harsher in ps, a negative figure
meaning never that way.

.. list-table::
   :header-rows: 1

   * - Port class
     - Setup SS, flops
     - Hold FF, flops
   * - resets and scan_en
     - 28.2 / -23.0
     - 13.4 / -10.6
   * - ``vis_*`` inputs
     - 37.6 / -31.2
     - 14.8 / -10.2
   * - ``vis_*`` outputs
     - 3.3 / -3.3
     - 12.9 / -12.9
   * - ``cor_*`` inputs
     - 17.3 / -17.3
     - 8.6 / -8.6
   * - ``cor_*`` outputs
     - 3.3 / -1.7
     - 9.3 / -8.1
   * - ``jm_*`` inputs
     - 35.9 / -2.2
     - 12.4 / -9.1
   * - ``jm_*`` outputs
     - 3.5 / -3.5
     - 7.5 / -7.5
   * - ``s_axi_*`` inputs
     - 39.1 / 16.8
     - 17.1 / -11.0
   * - ``s_axi_*`` outputs
     - 3.7 / -3.4
     - 9.3 / -3.5
   * - scan inputs
     - 36.3 / -22.4
     - 15.1 / -9.7
   * - scan outputs
     - 3.4 / -1.7
     - 9.7 / -3.5
   * - every port
     - 39.1 / 16.8 (s_axi_wvalid; s_axi_wdata[3])
     - 17.1 / -3.5 (s_axi_araddr[3]; s_axi_rdata[30])

The same nominal models (``objects/jcu_<corner>_nominal.lib``, the same as run 014's) under the
present check, flops top, from ``tests/flat/bad_inputs`` on run 014's views:

.. list-table::
   :header-rows: 1

   * - Port class
     - Setup SS, flops
     - Hold SS, flops
     - Setup FF, flops
     - Hold FF, flops
   * - resets and scan_en
     - 28.2 / -23.0
     - 22.6 / -18.6
     - 15.2 / -14.1
     - 13.4 / -10.6
   * - ``vis_*`` inputs
     - 37.6 / -31.2
     - 26.0 / -17.4
     - 21.4 / -18.3
     - 14.8 / -10.2
   * - ``vis_*`` outputs
     - 3.3 / -3.3
     - 19.9 / -19.9
     - 0.3 / -0.3
     - 12.9 / -12.9
   * - ``cor_*`` inputs
     - 20.3 / -20.3
     - 15.1 / -15.1
     - 13.0 / -13.0
     - 8.6 / -8.6
   * - ``cor_*`` outputs
     - 3.3 / -1.7
     - 17.1 / -14.2
     - 0.3 / 0.2
     - 9.3 / -8.1
   * - ``jm_*`` inputs
     - 35.9 / -27.1
     - 21.6 / -13.2
     - 20.2 / -15.4
     - 12.4 / -9.1
   * - ``jm_*`` outputs
     - 3.5 / -3.5
     - 11.0 / -11.0
     - 0.9 / -0.9
     - 7.5 / -7.5
   * - ``s_axi_*`` inputs
     - 39.1 / -25.9
     - 29.7 / -17.9
     - 20.9 / -14.1
     - 17.1 / -11.0
   * - ``s_axi_*`` outputs
     - 3.7 / -3.4
     - 16.5 / -7.8
     - 2.6 / -1.8
     - 9.3 / -3.5
   * - scan inputs
     - 36.3 / -22.4
     - 26.0 / -16.3
     - 21.0 / -13.8
     - 15.1 / -9.7
   * - scan outputs
     - 3.4 / -1.7
     - 15.9 / -6.8
     - 1.7 / 0.2
     - 9.7 / -3.5
   * - every port
     - 39.1 / -1.7 (s_axi_wvalid; cor_chan[10])
     - 29.7 / -6.8 (s_axi_araddr[3]; scan_out[15])
     - 21.4 / 0.2 (vis_data[16]; cor_chan[10])
     - 17.1 / -3.5 (s_axi_araddr[3]; s_axi_rdata[30])

Run 015's models under the present check, flops on the ports:

.. list-table::
   :header-rows: 1

   * - Port class
     - Setup SS, flops
     - Hold SS, flops
     - Setup FF, flops
     - Hold FF, flops
   * - resets and scan_en
     - 3.5 / 0.2
     - 1.6 / 2.3
     - 2.3 / 0.1
     - 0.8 / 1.7
   * - ``vis_*`` inputs
     - 4.3 / -2.9
     - -1.8 / 2.5
     - 1.9 / -1.6
     - -1.0 / 1.7
   * - ``vis_*`` outputs
     - -4.1 / 4.1
     - 4.1 / -4.1
     - -2.6 / 2.6
     - 2.5 / -2.5
   * - ``cor_*`` inputs
     - 4.0 / -4.0
     - -3.6 / 3.6
     - 2.0 / -2.0
     - -2.3 / 2.3
   * - ``cor_*`` outputs
     - -4.1 / 4.3
     - 4.2 / -4.0
     - -2.1 / 2.6
     - 2.5 / -2.0
   * - ``jm_*`` inputs
     - 3.5 / -2.4
     - -1.5 / 2.3
     - 2.2 / -1.4
     - -0.8 / 1.7
   * - ``jm_*`` outputs
     - -4.2 / 4.2
     - 4.1 / -4.1
     - -2.6 / 2.6
     - 2.5 / -2.5
   * - ``s_axi_*`` inputs
     - 0.8 / 1.0
     - 2.3 / -0.1
     - 0.0 / 0.4
     - 1.1 / -0.3
   * - ``s_axi_*`` outputs
     - -0.3 / 0.6
     - 0.8 / -0.4
     - -0.1 / 0.2
     - 0.3 / -0.2
   * - scan inputs
     - 3.5 / -0.4
     - 0.2 / 2.4
     - 2.3 / -0.2
     - 0.2 / 1.7
   * - scan outputs
     - -0.3 / 4.2
     - 4.1 / -0.4
     - -0.1 / 2.6
     - 2.5 / -0.2
   * - every port
     - 4.3 / 4.3 (vis_valid; cor_data[59])
     - 4.2 / 3.6 (cor_data[60]; cor_ready)
     - 2.3 / 2.6 (scan_in[6]; jm_ready)
     - 2.5 / 2.3 (vis_ready; cor_ready)

Each input at 80 ps and each output at 20 fF outside its pin:

.. list-table::
   :header-rows: 1

   * - Port class
     - Setup SS, limits
     - Hold SS, limits
     - Setup FF, limits
     - Hold FF, limits
   * - resets and scan_en
     - 4.0 / -0.4
     - -0.3 / 4.1
     - 2.5 / -0.2
     - -0.1 / 2.6
   * - ``vis_*`` inputs
     - 4.0 / -4.0
     - -4.1 / 4.2
     - 2.0 / -2.0
     - -2.1 / 2.6
   * - ``vis_*`` outputs
     - -4.1 / 4.1
     - 4.0 / -4.0
     - -2.6 / 2.6
     - 2.5 / -2.5
   * - ``cor_*`` inputs
     - 4.0 / -4.0
     - -4.1 / 4.1
     - 2.0 / -2.0
     - -2.6 / 2.6
   * - ``cor_*`` outputs
     - -4.0 / 4.7
     - 4.7 / -3.9
     - -2.0 / 2.7
     - 2.6 / -1.9
   * - ``jm_*`` inputs
     - 4.0 / -4.0
     - -4.1 / 4.2
     - 2.5 / -2.0
     - -2.1 / 2.6
   * - ``jm_*`` outputs
     - -4.1 / 4.1
     - 4.0 / -4.0
     - -2.6 / 2.6
     - 2.5 / -2.5
   * - ``s_axi_*`` inputs
     - 0.4 / -0.3
     - -0.3 / 0.3
     - 0.2 / -0.1
     - -0.1 / 0.1
   * - ``s_axi_*`` outputs
     - -0.3 / 0.3
     - 0.4 / -0.3
     - -0.1 / 0.2
     - 0.2 / -0.1
   * - scan inputs
     - 4.0 / -0.4
     - -0.3 / 4.2
     - 2.5 / -0.2
     - -0.1 / 2.6
   * - scan outputs
     - -0.2 / 4.0
     - 3.9 / -0.2
     - -0.0 / 2.5
     - 2.4 / -0.1
   * - every port
     - 4.0 / 4.7 (scan_in[9]; cor_data[83])
     - 4.7 / 4.2 (cor_data[83]; jm_data[0])
     - 2.5 / 2.7 (scan_in[8]; cor_data[83])
     - 2.6 / 2.6 (cor_data[83]; cor_ready)

No port reads more than 5.0 ps kinder or more than 20 ps harsher than flat, so no harsher port
needs its cause named. The worst kinder figure, 4.65 ps (hold at SS, ``cor_data[83]`` at the limits), leaves 0.35 ps to the bound. What remains
comes from three parts of the model's form: the clock pins' capacitance is lumped (at SS the
model's ``clk`` pin arrives about 3.5 ps later behind the test top's ``BUFx12_ASAP7_75t_L`` than
the flat clock net, which reads kinder in the setup of ``clk`` inputs and the hold of ``clk``
outputs), the tables interpolate linearly between their points, and the model's inputs see the
top's drivers without the wire beyond the pin.

The check is seen to fail (``tests/flat/bad_inputs`` on run 014's views with run 015's models,
4 passed): on the SPEF read without its instance path (68,942 drivers without parasitics), on
``write_timing_model``'s own models (600 port paths more than 5 ps kinder in setup at SS, and
1,032 pins that state no limit), and on run 014's test top (hold inside the block +0.55 ps, under
2 ps).

Everything else
---------------

The layout is run 014's, and sign-off reads the same figures (``runs/signoff.csv`` unchanged and
passing the ``record`` check): setup at SS +13.1 ps, hold at FF +7.7 ps in ``func`` and ``shift``,
power 39.21 mW on the workload (estimate), signal transition 252.5 ps, clock slew 49.4 ps at TT,
port skew 21.2 ps, insertion difference 9.8 ps, static drop 1.69% on VDD and 1.14% on VSS
(estimate), SLVT 25.1%, array register fanout 19 with every clone equivalent, 250 M matrices/s
and 18 cycles of latency on the bench. Inside the block flat, setup at SS is +13.07 ps and hold at
SS +28.89 ps. The tables above come from ``scripts/flat_classes.py`` on the check's port tables.

Listed
------

- The 5 ps bound holds with 0.35 ps to spare on run 014's and run 015's views. A later layout
  change can take a port past it; the check would then fail and the tables or the bound need work.
- The block's own constraints drive both clock ports from the same cell while the ports' loads
  differ by 11.5 fF, so the block alone times the paths between its clocks 21 ps apart from the
  contract at FF. The flat check holds them to the contract; the constraints were not changed in
  this release.
- The flat check now takes about four minutes (ten sessions, four at a time) and each model
  session about 12 minutes of ``make views``.
