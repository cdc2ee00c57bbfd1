Run 008: ECO trial on the run 007 layout
========================================

``flow/eco.tcl`` ran on the final database of run 007 with the flow's extraction of that layout
(6 threads, beside the sign-off runs), in a folder of its own. It was stopped after 50 minutes,
in its fourth detailed route, and left no database.

::

    clk minus clk_axi at slow: -7.3 ps, 12 buffers at the clk_axi root
    [INFO RSZ-0046] Found 22 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 34 hold buffers.
    eco: 34 cells added, 0 resized or moved, 68 nets to route again
    [ERROR DRT-1231] Pin array/c_line\[201\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin out_buffer/storage\[8\].word\[39\]$_DFF_P_/SE does not have access point
    [INFO DRT-0199]   Number of violations = 654.
    [INFO DRT-0199]   Number of violations = 569.
    [ERROR DRT-1231] Pin detinv/g_word\[1\].word\[7\]$_DFF_P_/SI does not have access point

The repair itself is small: 34 HB cells for the 22 endpoints within the 6 ps margin, the five
misses of run 007 among them, and the tree balance needed no change. The detailed route is the
problem. Each new cell took the access point of a scan pin of a neighbouring flop whose net was
not touched, the router stopped with DRT-1231, and the stage destroyed that net's wires and ran
the whole route again. One pass takes 20 to 25 minutes on this block, because the router walks
every gcell in its first iteration, and each pass found a new such pin.

An earlier trial on the layout of run 005 (4 threads) inserted 9 hold buffers, met DRT-1231 once
and was stopped in its second pass for the memory of the run 007 route beside it (see run 007).

Second trial
------------

A copy of the stage that also destroyed the wires of every cell within 1 um of a new cell (763
nets, clock nets aside) ran on the same layout at 8 threads. It stopped on the same two pins in
the same order, ``array/c_line[201]`` and ``out_buffer/storage[8].word[39]``, both on the SE pin
and each cleared only once its own scan-enable net (``net816``, ``net1073``) lost its wires. It was
stopped after 14 minutes, and the change was not kept. The pins that lose their access are on the
long scan-enable nets, not next to the new cells.

Next step
---------

Either destroy the wires of the scan-enable and other high-fanout nets that pass the new cells
before the first route, or destroy every signal wire and route again on the kept guides, which
takes about as long as one pass. The ECO then joins ``make signoff`` between the route and finish
stages. Neither is done yet.
