Run 014: clock gates on the SRAMs, the operand lines and the counters
=====================================================================

One ``make signoff`` in a clean clone of commit df3a99c, from an empty build folder, at the
Makefile's 8 threads in every stage and ``signoff run -j 4``, with the locked limits beside the
clone. It took 3 hours 17 minutes, of which the route stage took 1 hour 37 minutes (detailed
route 62 minutes, 26.7 GB peak) and the ECO stage 35 minutes. A CI dry run and short probes shared
the machine during synthesis, placement and the route. Every figure below is an estimate, because
the SRAM has a typical view only.

Against run 013 the commit gates the clock of each SRAM, of each entry of the correction array's
visibility, A and C lines, and of each event counter, hangs the SRAM gates on the register tree in
the clock tree stage, adds the project check ``macro_clocks`` and puts the power goal of 40.0 mW
into the sign-off configuration.

Power
-----

Read from ``power/instances.tsv`` of each run's sign-off (TT, ``test=workload``, 10,236 ns):

.. list-table::
   :header-rows: 1

   * - Group or cells
     - Run 013 (mW)
     - Run 014 (mW)
     - Change
   * - Total
     - 49.81
     - 39.21
     - −10.60
   * - Macros, with the 8 mW allowance
     - 19.39
     - 9.94
     - −9.45
   * - Clock tree
     - 4.67
     - 4.38
     - −0.29
   * - Sequential
     - 8.35
     - 7.49
     - −0.85
   * - Combinational
     - 17.41
     - 17.40
     - −0.01
   * - Leakage, inside the groups
     - 0.79
     - 0.78
     - −0.01
   * - The four SRAMs, Liberty only
     - 11.39
     - 1.94
     - −9.45
   * - The four SRAM clock gates
     - 
     - 0.015
     - +0.015
   * - Operand line flops (792)
     - 1.15
     - 0.57
     - −0.58
   * - Event counter flops (156)
     - 0.20
     - 0.003
     - −0.20
   * - Leaf buffers of the free tree
     - 2.98
     - 2.42
     - −0.56
   * - Table logic (read channel multiplexers, enables)
     - 0.33
     - 0.21
     - −0.13
   * - Hold delay cells
     - 0.10
     - 0.16
     - +0.06

The SRAMs now see clock edges only in their access cycles. Their Liberty charges 1.345 pJ on each
edge whatever ``ce_in`` is, so that alone saved 9.45 mW. Their read data holds between accesses,
which took 0.13 mW off the table logic that reads it. The macros' own switching is about
0.1 mW in both runs. The 8 mW that the limits add for the four SRAMs is the static-drop
allowance, which no design change recovers. The line and counter gates took 0.78 mW off their
flops and 0.56 mW off the free leaves. The gated subtrees and the new gates added some of that
back, so the clock tree group fell by 0.29 mW. The multipliers' combinational power (13.5 mW)
belongs to products that full-rate traffic uses in every cycle and was not changed.

Hold buffers
------------

The final netlist holds 3,416 ``HB4xp67`` hold cells (2,514 in run 013), which draw 0.16 mW in all.
Followed to the pin they feed, almost all sit on scan inputs (``SI``): 338 in the output buffer,
323 in the array, 152 in the determinant-reciprocal unit, 97 each in the tables and the crossbar.
The flow times shift paths at the functional clock with ``scan_en`` left free, and the chains run
between gated and free leaves. The array's count doubled, as its line flops moved behind gates. The
tree stage inserted 1,924 of them (1,678 in run 013), the route stage 4 and the ECO 1. They are
kept, since their power is small.

Timing and clocks
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 013
     - Run 014
   * - Setup at SS, ``func``
     - +8.7 ps
     - +13.1 ps
   * - Hold at FF, ``func`` and ``shift``
     - +9.1 ps
     - +7.7 ps
   * - Hold at FF after the route stage (its extraction)
     - +5.5 ps
     - +0.6 ps
   * - Signal transition at SS
     - 272.9 ps
     - 252.5 ps
   * - Clock slew at TT
     - 41.2 ps
     - 49.4 ps (``crossbar/cb_inv[12]``)
   * - Port skew, ``clk`` at SS
     - 23.5 ps
     - 21.2 ps
   * - Mean insertion, ``clk`` minus ``clk_axi``
     - 0.1 ps
     - 9.8 ps
   * - Static drop, VDD and VSS
     - 1.82%, 1.17%
     - 1.69%, 1.14%
   * - Cells: synthesized, placed
     - 62,954, 66,773
     - 63,597, 68,648
   * - Standard-cell area, final utilization
     - 10,000 um\ :sup:`2`, 59.8%
     - 10,188 um\ :sup:`2`, 60.5%
   * - SLVT share
     - 28.1%
     - 25.1%

The tree stage fed each SRAM gate from the net that feeds the nearest register leaf, 17 to 53 um
away. The gate adds its own delay, so the SRAMs are clocked after the flops that drive them
(``macro_clocks``, mean of the launch flops):

.. list-table::
   :header-rows: 1

   * - SRAM
     - SS clock against launch
     - FF clock against launch
     - Hold into the SRAM, FF
   * - ``table0``
     - 390.7 against 360.4 ps
     - 229.2 against 204.9 ps
     - +9.5 ps
   * - ``table1``
     - 390.3 against 360.4 ps
     - 228.7 against 204.9 ps
     - +8.8 ps
   * - ``table2``
     - 371.4 against 339.2 ps
     - 212.3 against 189.3 ps
     - +11.9 ps
   * - ``table3``
     - 411.8 against 339.5 ps
     - 248.3 against 189.5 ps
     - +17.6 ps

The late SRAM clock costs the read path nothing that matters here: at the tree stage the read data
kept more than 550 ps of setup. The gate enables kept 479 ps (``table3``, placement estimates).
Hold into the SRAMs is repaired with the extra margin of the route stage.

ECO
---

The ECO found 13 endpoints under 8 ps at FF and added one hold buffer and the cells of its repair,
11 cells and 24 nets in all. Its detailed route stopped once on DRT-1231 at the scan enable pins of
two untouched output-buffer flops; the stage routed their two nets again and ended with no
violation (``eco: router's last count 0, 0 markers in eco_drc.rpt``). Four nets outside the touched
ones changed their wires, against a bound of 480.

Sign-off and project checks
---------------------------

``make signoff`` gave ``SIGNOFF FAIL jcu (not signed off): 28 passed; failed: record``, because
``runs/signoff.csv`` still held run 013's figures, which the power (39.21 against 49.81 mW) and the
wire length (386,176 against 352,550 um) left beyond their tolerance. ``runs/signoff.csv`` was
recorded again from this build (commit 8a41857). ``make signoff`` in the same clone at that commit,
where every stage was up to date, then gave ``SIGNOFF PASS jcu: 29 passed`` with all ten project
checks passing, and ``signoff run signoff/jcu.toml --release`` gave ``SIGNOFF PASS jcu: 29 passed;
not applicable: frozen, antenna, rebuilt, levels, faults``. The power goal passed at 39.21 mW.

The mutant check caught 30 of 30 (one more proved equivalent, two set aside) and 20 of 20 (one set
aside). The mutants set aside by the tool's rule are ``tables.active_set`` stuck at 1 in the word
load of the write channel, ``detinv.wr_ready`` stuck at 1 in the singular event, and the enable of
``detinv.seed_gate`` stuck at 1. None of them is on a new gate. Coverage reached 100% of lines and
223 of 224 branches.

All ten project checks passed, ``macro_clocks`` among them. ``array_clones`` proved every clone
equivalent again, and the array's worst register fanout is 19 sinks. The flat check read:

.. list-table::
   :header-rows: 1

   * - Figure
     - Flat
     - Block alone
   * - Worst setup inside the block, SS
     - +13.07 ps
     - +13.07 ps
   * - Worst hold inside the block, FF
     - +0.55 ps
     - +7.67 ps
   * - Model kinder than flat, setup at SS
     - 39.12 ps (``s_axi_wvalid``), margin 40 ps
     -
   * - Model kinder than flat, hold at FF
     - 17.13 ps (``s_axi_araddr[3]``), margin 20 ps
     -

The worst flat hold inside the block is the path from an event counter (``regs/counter[3]``) to the
AXI4-Lite read data register, from ``clk`` to ``clk_axi`` with ``clk_axi`` 20 ps late at the top.
It reads 7.1 ps worse flat than the block alone, which is more than the 6 ps that the ECO's 8 ps
margin allows for, and the setup optimism of the model is within 0.9 ps of its margin. Both pass
their bars. Neither was investigated further in this run.
