Run 004: first full pass to GDS and sign-off
============================================

``make signoff`` on a clean clone of commit 02068be, 8 threads for the flow and 4 for
``signoff``. It rebuilt every stage from synthesis to GDS and the views, ran the whole sign-off in
both modes, then the project's checks, in 96 minutes (5,772 s). Detailed routing took 47 minutes
of it and the sign-off run 29.

Flow figures
------------

::

    route   slow   setup WNS     14.0 ps  TNS        0.0 ps   hold WNS      0.4 ps
            fast   setup WNS    258.5 ps  TNS        0.0 ps   hold WNS    -39.7 ps  TNS   -105.8 ps
            clk      mean insertion  slow  353.9 ps  fast  203.5 ps
            clk_axi  mean insertion  slow  390.4 ps  fast  226.1 ps
            global route overflow 0, detailed route violations 0

After the clock tree the two trees were 3.3 ps apart and hold at FF was +3.0 ps. After detailed
routing the extracted ``clk`` tree is 37 ps shorter on average than the estimate, while its
gated branches stayed long:

::

    Clock clk
     285.92         network latency crossbar/cb_inv[37]$_DFF_P_/CLK
             493.17 network latency detinv/product[2][29]$_DFF_P_/CLK
             207.25 skew

The registers behind the determinant-reciprocal unit's clock gates arrive about 200 ps after the
crossbar's. The tree builder balances the gated branches against the free ones only coarsely,
which the sign-off notes warn about, and the routed wires widened the gap.

Sign-off
--------

``SIGNOFF FAIL``, 23 checks passed, failed: rtl, structure, ir, slack, clocks, record. DRC, LVS,
equivalence, gate simulation from four starts, crossings, coverage, mutants, power, routing and
electrical passed. Power over the workload window was 48.5 mW.

::

    fail hold/func/FF: -0.039721 ns, detinv/g_multiplier[1].operand_y[0]$_DFF_P_/QN to
         detinv/operand_index[0]$_DFF_P_/SI; 16 of 17656 endpoints miss, by 0.1058 ns in all
    fail port_skew/func/SS/clk: 0.098334 ns (at most 0.05), detinv/buffer_full$_SDFF_PN0_/CLK
         at 0.4522, mean 0.3539; 6 of 517 port registers over
    fail slew/func/TT: 262.9 ps (at most 60), tables/write_channel[0].word[50]$_DFF_P_/CLK;
         28 of 8537 pins over
    fail registers: 49 of 8730 registers' next states differ from the RTL
    error drop/VDD: power.sources: ['M9', 25.0, 25.0] lies on no wire of VDD

Diagnosis and fixes:

- **Hold and port skew** come from the clock skew above: the hold misses are scan and data paths
  from late gated registers of the determinant-reciprocal unit into early ones, and the port
  registers of the Jones stream sit on the late branches. The fix is in the clock tree stage
  (balance the gated branches, or hang the port registers on free branches) and a repair round on
  the extracted routed block. Both are open.
- **Clock slew** at 28 pins of the table write channel comes from a clock gate that drives its
  registers without a buffer tree. Open, with the clock tree fix.
- **rtl**: the seed register of the determinant-reciprocal unit was renamed by synthesis (``r0``
  to ``seed``, with bit 9 a constant 1). It is now listed under ``[[retimed]]``. Not re-run.
- **structure**: bit 0 of both AXI4-Lite responses is constant and address bits [1:0] are
  unread, as the register map intends. Now listed under ``[[allow]]``. Not re-run.
- **ir**: the bump points lay 0.8 um off the M9 strap centres, because pdngen's offset counts to
  the strap centre, and the ground strap comes first. ``flow/pdn.tcl`` and the bump list are
  corrected. Not re-run. With the points moved onto the straps of this layout (a run of
  ``power`` and ``ir`` alone, with a copy of the configuration), the drop misses the 3% limit:

  ::

      fail drop/VDD: 3.998 % (at most 3), 28 mV at clkbuf_leaf_7_clk_regs (9.396, 32.13)
      fail drop/VSS: 3.3007 % (at most 3), 23.1 mV at clkbuf_5_10__f_clk_regs (40.392, 75.06)

  Each rail has one M9 strap every 50 um, and each bump feeds it at a single point. Straps at half
  the pitch, and feed points along the length of strap under each bump pad, are the next step.
- **record**: no ``runs/signoff.csv`` existed. Recorded from this layout with ``--record``.

Project checks
--------------

::

    RESULT fourstate_reset 0 PASS
    RESULT scan_shift 0 PASS
    RESULT array_max_sinks 20 PASS
    RESULT array_clones 0 PASS
    RESULT utilization_start_pct 53.9 PASS
    RESULT slvt_share_pct 26.5 PASS
    RESULT clock_insertion_difference_ps 36.6 FAIL
    FIGURE utilization_final_pct 59.1

The two trees' mean insertion delays differ by 36.6 ps against the 30 ps target, from the same
routed clock skew.
