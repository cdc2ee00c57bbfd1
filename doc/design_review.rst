Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan,
and a second set of cases was worked through the plan later. Each finding below has the fix that
went into the specification and the test or run that covers it. Bench runs are named by their
``+test`` argument in ``design.json``, with the seed where several runs share that argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Back-to-back directions at full rate: with inv(J\ :sub:`j,d`) read two cycles after
       inv(J\ :sub:`i,d`), the next direction's inverse reached the operand copies before T · C of
       direction d issued, so every direction but the last used the wrong inverse.
     - serious
     - inv(J\ :sub:`j,d`) is read six cycles after inv(J\ :sub:`i,d`), in the third cycle of the
       next slot. Each table is read only in slot cycles 0 and 2.
     - Bench runs ``workload`` and ``dircount``, bit-exact, distinct inverses per direction
   * - DR-2
     - The conjugate transpose taken as a flip of the cross terms computes T · conj(C) instead of
       T · C\ :sup:`H`. With V = 0.5 I, inv(J\ :sub:`i`) = I, inv(J\ :sub:`j`) = [[1, 0.5], [0, 1]]
       the result must be [[0.5, 0], [0.25, 0.5]].
     - serious
     - The indexed formula O[m][n] = Σ\ :sub:`k` T[m][k] · conj(C[n][k]) and the sign pattern of
       t · conj(c) are in the specification and the model.
     - Bench run ``arith`` with values typed in as numbers, and the model self-test
   * - DR-3
     - One direction at full rate with a swap pending: the last read before the swap returned
       after it and was taken from the new set.
     - serious
     - Every read carries its set bit to its own crossbar select.
     - Bench run ``swap`` at every direction count, bit-exact
   * - DR-4
     - The solver streams the next set right after a swap request, so the swap never takes effect
       and the matrices go into the set about to go live.
     - serious
     - The swap is a barrier with ``SWAP_PENDING`` and ``ACTIVE_SET`` status bits.
     - Bench run ``swap``: Jones stream at full rate, under back-pressure and after a framing error
   * - DR-5
     - Visibilities after power-up or a compute reset read tables that were never written and
       send valid, unflagged output.
     - serious
     - A loaded bit for each set, and zero inverses with the flag while the set is not loaded.
       Extended by R2-5.
     - Bench run ``reset``: traffic right after each reset, before and after the first swap
   * - DR-6
     - Singular and framing events are single ``clk`` cycles, and counters in the ``clk_axi``
       domain lose half of them.
     - serious
     - Counters and sticky flags live in the ``clk`` domain, and the register block reads them.
     - Bench runs ``framing`` and ``axi`` with events in both ``clk`` phases
   * - DR-7
     - Setting ``NUM_CMUL`` to the value nearest the size estimate could pick 3 (167 M matrices/s)
       or 5 (a fifth of the multipliers idle).
     - serious
     - ``NUM_CMUL`` stays 4. If the count is off the estimate, the planned size is corrected.
     - First synthesis report by unit (runs 001 and 003), and the figure ``matrix_rate_msps``
   * - DR-8
     - The channel read register was missing from the latency budget.
     - minor
     - Added. The budget is 18 edges of the 20 allowed.
     - Bench run ``workload`` measures 18 cycles from acceptance to the first direction's output
       (figure ``latency_cycles``). Every output is held to 18 + 4d in ``workload`` (pairs of
       both parities, table writes and two swaps in traffic), ``dircount`` (each direction count
       from 1 to 8, pairs of both parities) and ``swap`` (a swap in full-rate traffic at each
       direction count)
   * - DR-9
     - A band under the tables would have held the array, crossbar and operand copies at 74 to 84%
       after scan and repair.
     - minor
     - SRAM pairs in the north-west and north-east, the array in the center and the band.
     - Trial placement, runs 001 and 003: no overflow in the congestion estimate, layout picture in the README
   * - DR-10
     - 16 chains balanced to one flop cannot each stay inside one clock domain.
     - minor
     - 15 chains on ``clk`` balanced to one flop, one on ``clk_axi``.
     - ``scripts/scan_shift.sh`` on the final netlist (runs 004 and 007) and the floorplan and scan check in CI
   * - DR-11
     - On the first edge after ``scan_en`` falls, the write path can write a shifted word into a
       table.
     - minor
     - Writes stay blocked for two cycles after ``scan_en`` falls.
     - Bench run ``scan``
   * - DR-12
     - Fed over every M9 strap, the static drop reads under 1% and says little about the block in
       the chip.
     - minor
     - Drop is measured from supply bumps at the pitch that the specification states.
     - Sign-off ``ir`` with ``power.sources`` along the strap under each bump pad, run 007: VSS 1.54%, VDD 3.36%; run 013: VSS 1.17%, VDD 1.82%; run 014: VSS 1.14%, VDD 1.69% (estimates)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - A swap requested after the last ``jm_last`` of a solution still lets the first matrix of
       the next solution into the set about to go live, because ``jm_ready`` fell only after the
       next ``jm_last``.
     - serious
     - ``jm_ready`` falls at once unless a matrix is partly received, and then after that
       matrix's last beat.
     - Bench run ``swap``: request between matrices and during a partly received matrix
   * - R2-2
     - A visibility accepted off the four-cycle grid collides with the previous one in a table
       and in the multipliers.
     - serious
     - A free-running slot counter. ``vis_ready`` is high only in the last cycle of a slot, so
       acceptances are a whole number of slots apart.
     - Grid assertion in every bench run, with sources that raise ``vis_valid`` at random
   * - R2-3
     - A swap never completes while no visibilities arrive, which deadlocks software that polls
       ``SWAP_PENDING`` before starting the stream.
     - serious
     - The sets change at the next slot boundary after the drain, with or without traffic.
     - Bench run ``swap``: swap with no visibility traffic
   * - R2-4
     - Paths between ``clk`` and ``clk_axi`` have no margin for a difference in arrival at the
       two clock ports, which the chip cannot repair inside the macro.
     - serious
     - The arrivals may differ by at most 20 ps. The figure is added to setup and hold
       uncertainty between the clocks and handed to integration.
     - Sign-off timing in ``func``, runs 004 and 007, with the constraint in ``constraints/jcu_func.sdc``
   * - R2-5
     - A matrix dropped by a framing error leaves its table word unwritten, and the swap marks the
       whole set as loaded, so power-up contents are used without a flag.
     - serious
     - After each compute reset the tables are cleared to zero in 256 cycles, with ``jm_ready``
       low and swaps held. An unwritten word reads as a zeroed inverse and is flagged.
     - Bench runs ``framing`` and ``reset``

Third review: T in Q5.17
------------------------

The change of T from Q5.15 to Q5.17 and of the O product sum to Q10.30 was reviewed from the
requirements, the plan and the new number formats. Each case was worked by hand, by a bit model of
the multiplier against exact products (5,832 corner cases and 20,000 random), by a model of the
narrowing (200,000 values and the edges), or by simulation. None breaks the change.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Case tried
     - Severity
     - Result or fix
     - Covered by
   * - R3-1
     - Largest T product sum with the most negative visibility code at the port
     - note
     - 4 · 32767 · 32768 = 2\ :sup:`32` − 2\ :sup:`17`, which narrows to 2\ :sup:`21` − 64 and
       cannot saturate. The old text gave 2\ :sup:`32` − 2\ :sup:`16`, now corrected.
     - Array unit test, worst-case operands
   * - R3-2
     - The same sum with an inverse part of −2\ :sup:`15`
     - note
     - Would saturate. No stored inverse holds that code: the unit clamps to ±32767 and the clear
       writes zero. Only a table left by a scan session could, and the tables are undefined then.
     - Array unit test drives 0x8000 inverses and checks the flag
   * - R3-3
     - Largest O product sum in 40 bits
     - note
     - 2\ :sup:`38` − 2\ :sup:`24` + 256, below 2\ :sup:`38`, exact with one bit to spare
     - Hand computation
   * - R3-4
     - Negation of x_im in 22 bits, conjugation of y_im = −32768 in 17 bits
     - note
     - Both exact, since T is clamped symmetrically and V is sign-extended
     - Array unit test, model self-test
   * - R3-5
     - A register of the array above 24 sinks
     - note
     - A select flop drives 22 gates, two below the limit
     - ``array_fanout`` on the final database (run 010)
   * - R3-6
     - Latency or cadence changed
     - note
     - 18 cycles and one matrix every 4 cycles, unchanged
     - Bench runs ``workload`` and ``dircount``
   * - R3-7
     - The O error target
     - minor
     - Q5.17 gives 1.41 LSB of Q1.15 at worst for the array alone, against about 1 LSB, and an
       end-to-end RMS of 0.881 LSB against 0.88. Q5.18 would give 0.88 LSB at worst. Q5.17 is the
       width the search selects, and it is kept.
     - ``model/wordlength/run`` (doc/wordlength.rst)

Fourth review: the clock plan
-----------------------------

The clock plan of the specification was reviewed against the requirements with the sign-off
report of run 009 (T in Q5.15). R4-1 and R4-2 were fixed for run 011. R4-3 is partly met in
run 012 and stays listed.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R4-1
     - The buffers that feed the clock gates are exempt from the moves off the SRAMs all the way
       to the root. In run 009 the net from ``delaybuf_18_clk`` to ``clkbuf_leaf_10_clk`` grew to
       35 fF once routed round an SRAM, and the worst setup path at SS (determinant-reciprocal
       unit, ``product`` to ``element``) missed by 36.1 ps with the capture clock 123 ps early.
     - serious
     - Fixed. Only the buffer that drives a gate is exempt, and the gated subtrees are balanced
       after the moves (R4-2). Run 011 routed with +7.3 ps of setup at SS on the route stage's
       extraction (run 010: −84.3 ps), run 012 with +8.7 ps at sign-off.
     - Setup at SS in sign-off, runs 009 and 010
   * - R4-2
     - No skew target for gated against free branches, and no trim after routing. The ``clk``
       arrivals at SS spread from 286 to 473 ps in run 009.
     - serious
     - Fixed. After the tree, a gate whose registers arrive more than 15 ps ahead of the free mean
       gets up to four buffers on its clock input, and the ECO adds buffers by slack. In run 011
       the gated means lie from 11 ps ahead of to 37 ps behind the free mean of 360.5 ps (SS,
       route stage's extraction), within the ±40 ps target, and every ``clk`` register from 335 to
       402 ps (run 009: 286 to 473 ps).
     - Sign-off ``clock_skew_ns``, recorded with each run
   * - R4-3
     - The ECO repairs hold with 2 ps of margin, while the sign-off tool's closing notes (section
       "asap7, at 20,000 cells and more") report hold inside a block 4 to 6 ps worse in flat chip
       timing than alone. Four endpoints at FF were under 6 ps in run 009.
     - serious
     - Fixed. The ECO stage repairs hold to 8 ps on the routed, extracted block and routes its
       buffers without rerouting the rest. In run 013 it added 2 hold buffers and rerouted 4 nets, with no other net's wires changed, and sign-off reads
       +9.1 ps in ``func`` and ``shift`` at FF with setup +8.7 ps at SS. The flat check of run 013's views reads
       the block's internal hold at FF as +9.13 ps, the same as alone. In run 014 sign-off reads
       +7.7 ps, and the flat check read +0.55 ps flat against +7.67 ps alone on a path from a
       gated event counter to the AXI4-Lite read data register. The test top paired ``clk``'s
       earliest arrival with ``clk_axi``'s latest 24.4 ps apart, not 20 (TM-2). With the test top
       holding the clock contract, run 015's flat check reads +4.97 ps at that path, the worst
       internal hold flat, at least the 2 ps that the check enforces.
     - Hold at FF in sign-off, project check ``flat_timing``
   * - R4-4
     - ``vis_valid`` and ``cor_ready`` end at clock-gate enables, clocked 95 to 174 ps before
       the mean, so their real budgets are shorter than stated.
     - minor
     - Open. Both pass at sign-off.
     - Setup at SS in sign-off
   * - R4-5
     - Port register skew on ``clk`` is 43.3 ps against 50 in run 009, under the same leaf as
       R4-1.
     - minor
     - Open, follows R4-1.
     - Sign-off ``port_skew``
   * - R4-6
     - The ECO can shorten or lengthen the balance chain only at ``s_axi_aclk``, and does not
       measure again afterwards.
     - minor
     - Open. The project check of the insertion difference runs on the final database.
     - ``clock_insertion`` project check
   * - R4-7
     - The SRAM clock arrives 34 ps after its address register at FF, which the plan does not
       state.
     - note
     - Stated here. Hold repair covers it.
     - Hold at FF in sign-off
   * - R4-8
     - The scan order by leaf ignores the leaves' arrivals, and the worst hold path of run 009 is
       a crossing between gated leaves.
     - note
     - Open.
     - Hold at FF in ``shift``

Changes after freeze: power
---------------------------

Three RTL changes after freeze have the sign-off power report of run 013 as their reason. Each
changes only which cycles a register or SRAM sees a clock edge, and none changes a cycle of the
function.

.. list-table::
   :header-rows: 1
   :widths: 6 40 26 28

   * - ID
     - Report line and change
     - Fix
     - Covered by
   * - P-1
     - ``tables/table0/macro`` to ``table3/macro``: 2.69 mW internal power each, with ``ce_in``
       high in 9.5 to 17.8% of the cycles. Each SRAM's clock is gated by its registered chip
       enable.
     - ``ICGx8DC_ASAP7_75t_L`` in ``jcu_sram_256x128``, hung on the register tree by the clock
       tree stage
     - ``tests/unit/tables`` (a read one cycle late fails), bench, ``gatesim``, ``macro_clocks``
       project check (fails on run 013), sign-off ``power`` and hold at FF
   * - P-2
     - ``array/lane_operands[].x_source``, ``a_line`` and ``c_line``: 792 flops on free branches
       at 1.15 mW, with data that changes at most once a slot. Each line entry is clocked only in
       the cycle after its valid flag reaches it.
     - four gates in ``jcu_array``
     - ``tests/unit/array`` at 2 to 6 multipliers, bench, ``gatesim``, ``array_clones``
   * - P-3
     - ``regs/event_count``: 156 flops at 0.20 mW that change only on events. Each counter is
       clocked only on an event, a clear or reset.
     - five gates in ``jcu_regs``
     - ``tests/unit/regs``, bench runs ``axi`` and ``workload`` (counter values)

Review of the timing model plan (release 2.3)
---------------------------------------------

The plan for timing models that the chip can time against as they are was reviewed before the
work, against the requirements and the flat check of run 014. TM-1 to TM-4 are serious.

.. list-table::
   :header-rows: 1
   :widths: 6 38 28 28

   * - ID
     - Finding
     - Fix
     - Covered by
   * - TM-1
     - One Liberty cell holds one value per arc, and a chip's ``-cell_delay`` derate does not reach
       check arcs. A model with the latest derated clock-to-output reads about 40 ps kinder in the
       chip's hold check at SS and 20 ps in setup at FF, which a flat check of setup at SS and hold
       at FF alone does not show.
     - Setup and hold values carry the block's derates, delay arcs stay nominal for the chip to
       derate, and each corner has a second model with the earliest clock-to-output for min
       analysis (``flow/model_arcs.tcl``); the integration notes state the convention.
     - Project check ``flat_timing``: setup and hold at SS and FF, 5 ps bound, both tops (run 015)
   * - TM-2
     - The test top held ``clk_axi`` 20 ps after ``clk`` early against early and late against
       late, so a hold check from ``clk`` into ``clk_axi`` saw 20 ps plus the spread of the top's
       buffers, with no common path to credit. The plan's diagnosis pointed into the block.
     - The clock contract is written at the block's pins (latest of one clock less earliest of the
       other, at most 20 ps), the test top holds exactly that, and the counter-to-read-data path is
       timed alone and flat before the cause is named: the test top (4.4 ps of spread at FF), and
       alone the block's own driving cells, which put ``clk`` 21 ps after ``clk_axi``.
     - ``flat_timing`` figures ``counter_rdata_hold_ff_flat`` (+4.97 ps) and ``_alone``
       (+16.86 ps), internal hold at FF of at least 2 ps (run 015)
   * - TM-3
     - Single setup and hold values from an ideal input edge hold only for the test top's drive; a
       slower chip driver slows the first stage by 7 to 11 ps at FF.
     - Setup and hold are tables of clock and input transition; the models state
       ``max_transition`` and ``max_capacitance``, and the check runs a second top at those limits.
     - ``flat_timing`` with the ``limits`` top (run 015)
   * - TM-4
     - A model value from ``jcu_func.sdc`` would carry its driving cells, load and uncertainty, and
       one fitted to the flat top would be checked against itself.
     - The values come from the block under the model constraints with its derates, its cells' own
       checks and no uncertainty (``flow/model_arcs.tcl``, which also reproduces
       ``write_timing_model``'s nominal values as a self-check); the flat check fits nothing.
     - ``flat_timing``; the view logs' agreement lines
   * - TM-5
     - ``s_axi_wdata[3]`` read 16.8 ps harsher than flat in setup on the nominal model.
     - Explained: the check read the slack property of the top flop's pin, which OpenSTA 3.1.0 gave
       as 1859.13 ps where the worst path through the pin has 1815.95 ps; the model was 26.4 ps
       kinder than that path, as its neighbours were. The check now reads path slacks.
     - Port tables of ``flat_timing`` (run 015: no port more than 5 ps harsher)
   * - TM-6
     - The ``clk_axi`` offsets move a single-clock port path's top flop and the block's clock pin
       together.
     - The integration notes say that the offsets matter for paths between the clocks.
     - Port tables (equal at both offsets)
   * - TM-7
     - 40 ps is 2% of the ``clk_axi`` period, not 4%.
     - Moot: the margin is now 5 ps at every port.
     - None needed

Reset coverage
--------------

A random start state means that every register and memory bit starts random
(``+verilator+rand+reset+2`` with the run's seed) before the first reset. Every reset in the bench
is at its minimum length of 8 ``clk`` or 4 ``clk_axi`` cycles unless the table says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Bench run
   * - ``rst_n`` alone in mid-traffic, with visibilities, Jones matrices and a swap pending
     - ``reset`` and ``reset`` seed 4, three times each
   * - ``s_axi_aresetn`` alone in mid-traffic, with a read in progress
     - ``reset``, seeds 1 and 4
   * - Both resets together in mid-traffic
     - ``reset``, seeds 1 and 4
   * - First visibility, Jones beat and register access after each reset
     - ``reset``: each is waiting when its reset ends and must be taken when its ready rises
   * - Both resets together from a random start state
     - ``swap`` seed 2
   * - ``rst_n`` alone, then ``s_axi_aresetn`` alone, from a random start state
     - ``backpressure`` seed 3
   * - ``s_axi_aresetn`` alone, then ``rst_n`` alone, from a random start state
     - ``reset`` seed 4
   * - Each reset and both, started in each cycle of a register write crossing from ``clk_axi`` to
       ``clk``
     - ``reset``, from 0 to 11 (``s_axi_aresetn`` 13) ``clk`` edges after the request
   * - Each reset and both, started in each cycle of a register read crossing from ``clk`` to
       ``clk_axi``
     - ``reset``, from 8 ``clk`` edges before the request to 11 after it
   * - ``rst_n`` one cycle longer than the minimum, which moves the slot grid against ``clk_axi``
     - ``axi``
   * - No transfer accepted at any ``clk_axi`` edge from E + 4 to R + 4 of a compute reset
     - ``reset`` and ``reset`` seed 4, at every compute reset. ``tests/unit/regs`` holds all three
       valids high from E + 2, with E on and between ``clk_axi`` edges and 8 and 9 cycles low
   * - Both resets after a scan session
     - ``scan``

Limits of the coverage
----------------------

- DR-11: the ``scan`` run shows from the ports that the active set's outputs are unchanged and that
  Jones matrices sent right after ``scan_en`` falls are written correctly. It cannot see a table
  write directly. Under mux-D scan the two-cycle block rests on flops that are themselves in the
  chains, so after a shift their first functional values are the shifted bits. The block therefore
  holds in the RTL, and in the netlist only for the cycles that follow, which is one reason the
  tables are defined as undefined after a scan session.
- R2-1 and R2-3: the write arbitration against the tail of old-set reads cannot be reached from the
  ports at ``NUM_CMUL`` = 4, because the earliest write of the next solution comes 2 cycles after
  the last read of the old set. The bench runs the tightest alignment and would fail if the
  determinant-reciprocal unit became faster.
- R2-4: the 20 ps allowance is in the constraints, but no sign-off limit holds it, so only the SDC
  review and the timing report show it.
- Three mutants of the draw with seed 2 survive the testbench, and no test at the ports can catch
  them at ``NUM_CMUL`` = 4. Each is caught by a unit test at its module's ports, applied as a patch
  (``tests/unit/crossbar``, ``tests/unit/sequencer`` and ``tests/unit/detinv_stall``). The same
  holds for ``reads_pending[shadow_set]`` stuck at 0 in the default draw (``tests/unit/tables``),
  which needs a writer faster than the determinant-reciprocal unit. The sign-off mutant check
  counts only benches of the top, so it still lists them:

  - ``crossbar.c_stage[0]`` stuck at 1 makes ``cb_valid`` constant and loads ``cb_inv`` in every
    cycle. Reads are issued only in slot cycles 0 and 2, so the channel register behind
    ``cb_inv`` changes two cycles after the second operand arrives, and the array takes that
    operand within those two cycles. The extra ``cb_zero`` terms land only in slots of the zero
    line that carry no valid direction.
  - ``sequencer.c_second_loaded`` stuck at 1 turns the second read of a visibility whose set was
    not loaded into a real read of the cleared table, and counts it as a pending read. The output
    stays zero and flagged, because the first operand is forced to zero. The extra pending read
    could only delay a write of the next solution, and that write comes at the earliest 2 cycles
    after the last read of the old set (see R2-1).
  - ``~stall`` stuck at 1 in ``detinv.issue_element`` issues element 00 of the next matrix while
    the unit stalls, which overwrites word 0 of the waiting inverse once the stall outlasts the
    element pipeline. A stall needs the write buffer to stay full, which the old set's reads
    cannot cause for the same reason, so it happens only while ``scan_en`` blocks table writes.
    The tables are undefined after a scan session.
