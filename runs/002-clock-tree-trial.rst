Run 002: clock tree trial and the array fanout
==============================================

The first clock tree on a placed database of the same RTL as run 001, with the trees for ``clk``
and ``clk_axi`` on M5 and M6, the SRAM clock pins hung on the register tree, the flow SDC sourced
again after the tree, and repair at the slow and fast corners.

::

    slow   setup WNS     -0.2 ps  TNS       -0.2 ps   hold WNS     13.2 ps
    fast   setup WNS    165.6 ps  TNS        0.0 ps   hold WNS      5.8 ps
    clk      mean insertion  slow  381.2 ps  fast  214.4 ps
    clk_axi  mean insertion  slow  373.8 ps  fast  215.3 ps
    slow   clk minus clk_axi    7.4 ps

The insertion delays of the two trees stayed within 7.4 ps of each other. The global route that
followed had no overflow on any layer (M2 at 44%, M3 at 29%).

The project's fanout check failed on this database:

::

    RESULT array_fanout 27 FAIL
    array/lane_operands[1].multiplier/x_re_for_real[0]

After placement the worst array register drove 21 sinks, so repair after the tree added the six.
The flow SDC now sets ``set_max_fanout 24``, so repair buffers any net that passes the count, and
the check runs on the final database in ``make signoff``. The figure after the change is in the
run that follows it in the table.
