Run 007: second full pass, clock misses closed
==============================================

``make signoff`` on a clean clone of commit 8654c3a, 8 threads for the flow and 4 for
``signoff``. The first attempt was stopped by the machine's memory during detailed routing, while
an ECO trial on an older layout routed beside it (about 24 GB each). ``make signoff`` was started
again in the same checkout and went on from the route stage. Synthesis to routing took 40
minutes, detailed routing 25 of them, and the sign-off run 21.

Flow figures
------------

::

    final  slow   setup WNS     25.6 ps  TNS        0.0 ps   hold WNS      5.1 ps
           fast   setup WNS    251.6 ps  TNS        0.0 ps   hold WNS     -2.3 ps  TNS     -6.4 ps
           clk      mean insertion  slow  358.6 ps  fast  206.1 ps
           clk_axi  mean insertion  slow  365.9 ps  fast  212.1 ps
           global route overflow 0, detailed route violations 0

The tree stage moved 150 tree buffers off the SRAMs or to their registers and fed 28 from their own
side, and ordered the chains with 1,485 shift paths between clock leaves. It inserted 2,017 hold
buffers (1,927 in the scratch session of run 006 at 4 threads), and the route stage 11 more.

Sign-off
--------

``SIGNOFF FAIL``, 25 checks passed, failed: clocks, record, open: ir, slack. Port skew and clock
slew pass now, and ``clocks`` failed only on their two pending rows, which are removed.

::

    fail hold/func/FF: -0.002286 ns (at least 0), regs/event_count[2][5]$_SDFFCE_PN0P_/QN to
         axi_slave/s_axi_rdata[5]$_SDFFCE_PP0P_/D; 5 of 17656 endpoints miss, by 0.006443 ns in all
    fail drop/VDD: 3.3604 % (at most 3), 23.5 mV at clkbuf_leaf_324_clk_regs (36.45, 15.39)
    fail record: hold_slack_ns -0.002286, recorded as -0.039721; wire_length_um 3.7997e+05,
         recorded as 3.5787e+05; 7 figures not in runs/signoff.csv
    figures: cell_area_um2=9685.2 wire_length_um=3.7997e+05 power_mw=48.593

DRC, LVS, equivalence, the RTL match, gate simulation, crossings, coverage, mutants, power,
electrical, routing, placement, grid, macros, corners, parasitics, sdc, constrained, exceptions
and goals pass, the frozen outline among the goals. VSS drops 1.54%.

Diagnosis
---------

- **Hold**: the five endpoints are the AXI4-Lite read data register, fed from the event counters
  in the compute domain. The route stage repaired hold on global-route wires with a 15 ps margin,
  where ``clk`` minus ``clk_axi`` read +32.3 ps. Extracted, the long ``clk`` tree is 55 ps faster
  and ``clk_axi`` 16 ps, so these paths lost about 40 ps. The ECO stage repairs on the extracted
  wires, and run 008 tried it on this layout without finishing.
- **IR drop**: the worst VDD point lies below ``table0``, in the corner farthest from the VDD
  pads. VDD has 8 pads over the die against 12 for VSS, because the 50 um lattices fall that way
  on a 207 by 130 um die. The grid has to carry more current along the VDD straps, so wider or
  denser M8 and M9 straps are the next step. That reruns the flow from the power grid.
- **record**: renewed from this layout with ``signoff run --record`` (only the checks that give
  the figures).

Project checks
--------------

All eight pass (four-state reset, scan shift, array sinks 20, array clones, starting utilization
53.9%, SLVT 26.9%, insertion difference 7.3 ps, views). See the table in ``runs/README.rst``.

Release run
-----------

After the figures were recorded, ``signoff run --release`` ran on the same build with the
testbench of commit 3367a8d::

    PASS  record       18 of 18 items passed
    SIGNOFF FAIL jcu (not signed off): 27 passed; failed: ir, slack; not applicable: frozen,
    antenna, rebuilt, levels, faults

The release bars admit no open item, so the two pending misses fail it, and every other check
passes.
