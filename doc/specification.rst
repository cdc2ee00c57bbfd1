Jones correction unit: specification
====================================

The Jones correction unit (``jcu``) removes direction-dependent station gains from the
visibilities of a radio-telescope correlator. For every visibility matrix V of baseline (i, j)
and for each of up to eight directions d, it forms

    O = inv(J\ :sub:`i,d`) · V · inv(J\ :sub:`j,d`)\ :sup:`H`

and sends O downstream. The station Jones matrices arrive raw from the calibration solver and
are inverted inside the unit. The block is a flat hard macro in ASAP7, closed at 1.0 GHz at the
SS corner (0.63 V, 100 C). The correlator chip of a 64-station array carries 16 copies, each
serving one sixteenth of the frequency channels.

What is seen at the ports and registers is specified in the interface specification
(``doc/interface.rst``). This document describes how the unit produces it. The reference model
in ``model/jcu_model_pkg.sv`` implements every number format below bit-exactly.

The RTL is frozen. From commit bb21387 on, an RTL change needs a reason from a report, a review or
a failing test, and the outline is fixed at 207.414 by 130.410 um (core 205.254 by 128.250 um).

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Input stage
     - ``jcu_input_stage``
     - Registers V and its tags, runs the slot grid and the output credits, drives ``vis_ready``
   * - Baseline sequencer
     - ``jcu_sequencer``
     - Steps through the directions and issues the table reads in fixed slots
   * - Determinant-reciprocal unit
     - ``jcu_detinv``
     - Receives raw Jones matrices, computes their inverses, zeroes and flags near-singular ones
   * - Inverse tables
     - ``jcu_tables``, ``jcu_sram_256x128``
     - Four single-port 256x128 SRAMs, write buffer, table clear, set swap
   * - Crossbar
     - ``jcu_crossbar``
     - Selects the active table of each station parity for the two operand ports
   * - Correction array
     - ``jcu_array``, ``jcu_cmul``, ``jcu_round_sat``
     - ``NUM_CMUL`` complex multipliers, adders, rounding and saturation
   * - Output buffer
     - ``jcu_out_buffer``
     - Credit-managed buffer in front of the corrected stream
   * - Register block
     - ``jcu_axi_slave``, ``jcu_regs``
     - AXI4-Lite slave on ``s_axi_aclk`` and the register file on ``clk``
   * - Wrappers
     - ``jcu_clock_gate``, ``jcu_sram_256x128``
     - Integrated clock gate with test enable, SRAM macro

Data enters on the west edge, passes through the input stage, the array and the output buffer,
and leaves on the east edge. The tables sit in the north half and feed the array from above.
Jones matrices and register traffic enter on the north edge.

Number formats
--------------

A value in format Qm.f is a two's complement integer code of m + f bits whose value is the code
times 2\ :sup:`-f`. Unsigned formats are marked UQ.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Bits (re + im)
   * - Visibility element
     - Q1.15
     - 16 + 16
   * - Raw Jones element
     - Q3.13
     - 16 + 16
   * - Stored inverse element
     - Q3.13
     - 16 + 16
   * - Product sum for T, before narrowing
     - Q6.28
     - 34 + 34
   * - Intermediate T = inv(J\ :sub:`i,d`) · V
     - Q5.17
     - 22 + 22
   * - Product sum for O, before narrowing
     - Q10.30
     - 40 + 40
   * - Corrected element
     - Q1.15
     - 16 + 16

A 128-bit matrix word holds the elements 00, 01, 10 and 11 in that order from bit 0. Each element
is 32 bits with the real part in the low half and the imaginary part in the high half, so element
rc occupies bits [64r + 32c + 15 : 64r + 32c] (real) and [64r + 32c + 31 : 64r + 32c + 16]
(imaginary).

Narrowing
~~~~~~~~~

Every narrowing in the unit is the same operation. A code x with f\ :sub:`in` fraction bits is
narrowed to f\ :sub:`out` fraction bits and W bits by

1. rounding to nearest with ties to even at bit position s = f\ :sub:`in` − f\ :sub:`out`: with
   q = floor(x / 2\ :sup:`s`) and r = x − q · 2\ :sup:`s`, the result is q + 1 if
   r > 2\ :sup:`s−1`, or if r = 2\ :sup:`s−1` and q is odd, and q otherwise;
2. saturating symmetrically: a signed result is clamped to [−(2\ :sup:`W−1` − 1),
   2\ :sup:`W−1` − 1], an unsigned one to [0, 2\ :sup:`W` − 1].

The most negative code is therefore never produced by a narrowing, and negating or conjugating
a narrowed value cannot overflow. An input port may still carry the most negative code, and the
arithmetic accepts it. A narrowing whose result was clamped is said to saturate.

Correction arithmetic
~~~~~~~~~~~~~~~~~~~~~

With A = inv(J\ :sub:`i,d`) and C = inv(J\ :sub:`j,d`) as stored, the unit computes

- T[m][n] = A[m][0] · V[0][n] + A[m][1] · V[1][n], as the exact Q6.28 sum of the four real
  products of each part, narrowed by 11 bits to Q5.17;
- O[m][n] = T[m][0] · conj(C[n][0]) + T[m][1] · conj(C[n][1]), as the exact Q10.30 sum, narrowed
  by 15 bits to Q1.15.

With these formats the narrowing of T cannot saturate. A stored inverse part is a narrowed code
and never holds −2\ :sup:`15`, so each of the four real products in a part of the sum is at most
2\ :sup:`15` · (2\ :sup:`15` − 1) in magnitude. The largest product sum is therefore
2\ :sup:`32` − 2\ :sup:`17`, which narrows to 2\ :sup:`21` − 64, below the largest Q5.17 code of
2\ :sup:`21` − 1. The clamp is kept so that every narrowing is the same operation.

The conjugate transpose of C is never formed. Each product t · conj(c) has the real part
t\ :sub:`re` c\ :sub:`re` + t\ :sub:`im` c\ :sub:`im` and the imaginary part
t\ :sub:`im` c\ :sub:`re` − t\ :sub:`re` c\ :sub:`im`. Stored element C[1][0] therefore feeds the
products of O[m][1]. A worked case: V = 0.5 I, A = I and C = [[1, 0.5], [0, 1]] give
O = [[0.5, 0], [0.25, 0.5]].

The saturation flag of an output is set when any of the sixteen narrowings of its direction
saturated: the real and imaginary parts of the four elements of T and of the four elements of O.

Inverse tables and operand selection
------------------------------------

Table k (k = 0 to 3) holds set k / 2 and station parity k mod 2. An inverse of station s and
direction d is stored at word address {s[5:1], d[2:0]} of the table of its set and of parity s[0],
so one table holds 32 stations by 8 directions. One set is active and is only read. The other is
the shadow set and is only written, except that the tables of the old active set still serve the
reads of visibilities accepted before a swap.

Each visibility takes the active set at its acceptance and keeps it for all its table reads. The
set bit travels with every read to its crossbar select, so a read issued before a swap is taken
from the old set even when its data returns after the swap.

The crossbar registers, for each operand port, the read data of the table of the visibility's set
and of the station's parity. If that set was not loaded when the visibility was accepted, the
operand is forced to zero. An operand word that is all zero is a zeroed inverse, and the zeroed
flag of the output is set. A non-singular Jones matrix never gives an all-zero word, because
with every Jones element below 4√2 in magnitude its inverse has an element of magnitude 1/23 or
more.

Table clear
~~~~~~~~~~~

After ``rst_n`` is released, the tables run a clear of 256 cycles that writes zero to every word
of all four tables, one address a cycle in all four at once. During the clear ``jm_ready`` is low,
a swap request waits, and no table is read. Visibilities are accepted as usual and are corrected
with zero inverses and flagged, because no set is loaded. A word that no matrix was written to
after the clear therefore reads as a zeroed inverse.

Write path
~~~~~~~~~~

The determinant-reciprocal unit hands each finished inverse to a one-word write buffer. The buffer
writes it into the shadow table of the station's parity in the first cycle in which that table has
no read and no visibility accepted before the last swap still has a read of that set to come. Reads
keep their fixed slots and always win. The second condition matters right after a swap, because
the old active set, now the shadow, still serves the tail of the reads of earlier visibilities
(up to 8 slots), and a fast solver can send the next solution's first matrix within them. The
unit stalls while the buffer is full.

SRAM writes are blocked while ``scan_en`` is 1 and for two cycles after it falls, because the
write path still holds shifted bits.

Set swap
~~~~~~~~

A swap is requested by writing 1 to bit 0 of the ``SWAP`` register and acts as a barrier:

1. The request sets ``SWAP_PENDING``. A second request while one is pending has no effect.
2. ``jm_ready`` falls at once (at the second edge after the request is taken) if no matrix is
   partly received. Otherwise it stays high until the
   last beat of that matrix (or the ``jm_last`` beat that ends a framing error) is accepted, and
   falls after it.
3. The determinant-reciprocal unit and the write buffer drain into the shadow set. A pending table
   clear finishes first.
4. At the next slot boundary after the drain, the sets change. At that edge the loaded bit of the
   new active set is set and ``SWAP_PENDING`` clears, and ``jm_ready`` rises at the next edge. A
   visibility accepted at that edge takes the new set.

Outside the table clear, with W the edge that takes the ``SWAP`` write, the sets change at the
first slot boundary at or after W + 4 in an idle unit, and at most the longest swap time of the
table in section Latency after the later of W and the edge that accepts the last beat of a partly
received matrix. A swap requested during the table clear changes the sets at the first slot
boundary at or after R + 258, R being the first edge that samples ``rst_n`` high.

Since the sets change at a slot boundary whether or not a visibility arrives, a swap completes
without visibility traffic, for example when software loads the first solution and polls
``SWAP_PENDING`` before starting the stream. Every direction of one visibility uses one set, and a
set never goes live with a matrix of the next solution.

Each set has a loaded bit, cleared by ``rst_n`` and set when a swap makes that set active. After a
compute reset set 0 is active and neither set is loaded.

Correction array and schedule
-----------------------------

Each direction needs 16 complex multiplies, eight for T = A · V and eight for O = T · C\ :sup:`H`.
The array has ``NUM_CMUL`` complex multipliers (legal range 2 to 6, planned value 4), so a
direction takes S = ceil(16 / ``NUM_CMUL``) cycles, called a slot. Every multiplier computes
x · y or x · conj(y) on a 22-bit operand x (V sign-extended, or T) and a 16-bit operand y (an
inverse element), with four real multipliers. V enters as its Q1.15 code and T as its Q5.17
code. The A · V sums therefore carry 28 fraction bits and the T · C sums 30. Each output element
is the sum of two complex products, formed in carry-save form ahead of one carry-propagate adder.

At ``NUM_CMUL`` = 4 the first cycle of a slot issues row 0 of A against all of V, the second
row 1, and the third and fourth cycles issue the rows of T of the previous direction against C.
At other values the sixteen products of a slot are issued in the same order, ``NUM_CMUL`` at a
time, and the T · C products of a direction follow in a later slot once its T is narrowed.

Table reads
~~~~~~~~~~~

The read schedule is the same for every baseline. inv(J\ :sub:`i,d`) is read in the first cycle
of the direction's slot and inv(J\ :sub:`j,d`) six cycles later, in the third cycle of the next
slot, so that C is held until the T · C products of direction d have issued. Each table is
therefore read only in the first and third cycles of a slot. A same-parity pair (i and j both
even or both odd, including i = j) takes two reads of one table in different cycles, and a mixed
pair reads two tables, with identical timing, so the latency does not depend on the pair.

Latency
~~~~~~~

Edges are counted after the edge that accepts the visibility (edge 0), at ``NUM_CMUL`` = 4.

.. list-table::
   :header-rows: 1

   * - Step
     - Edge
   * - V and tags registered
     - 0
   * - Table address and set bit registered at the tables
     - 1
   * - SRAM captures the address
     - 2
   * - Channel read register holds inv(J\ :sub:`i,d`), loaded only in the cycle after a read
     - 3
   * - Crossbar register beside the array holds A
     - 4
   * - Operand copies registered beside the multipliers
     - 5
   * - A · V issued, one row of A a cycle
     - 6 and 7
   * - Rows of T narrowed
     - 10 and 11
   * - inv(J\ :sub:`j,d`) reaches the operand copies (address at edge 7)
     - 11
   * - T · C issued in the next slot
     - 12 and 13
   * - Rows of O narrowed
     - 16 and 17
   * - Output register drives ``cor_valid``
     - 18

The latency of 18 cycles is within the 20 allowed. Later directions follow every 4 cycles. The
figure is the same for every direction count, station parity, set and table update while
``cor_ready`` stays high. At other values of ``NUM_CMUL`` the latency is also constant, direction d
follows S·d cycles after the first, and only the planned value is held to the limit.

.. list-table::
   :header-rows: 1

   * - ``NUM_CMUL``
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Slot S (cycles)
     - 8
     - 6
     - 4
     - 4
     - 3
   * - Latency L (edge that first drives ``cor_valid``)
     - 26
     - 22
     - 18
     - 22
     - 19
   * - Longest swap time (edges after the later of W and the last beat of a partial matrix)
     - 69
     - 60
     - 58
     - 58
     - 57

The visibility operand and each crossbar output reach every multiplier. Each is registered again
beside its group of multipliers in copies marked ``(* keep *)``, so that no array register drives
more than 24 sinks and synthesis does not merge the copies.

Input stage, slot grid and output buffer
----------------------------------------

A free-running slot counter starts with the compute reset. ``vis_ready`` is high only in the last
cycle of a slot, so acceptances are always a whole number of slots apart and every visibility
starts on the slot grid. After a compute reset ``vis_ready`` is first high in the cycle after edge
R + S, so visibilities are accepted only at edges R + 1 + k·S. A visibility with D directions
occupies D slots of the array, and the next one is accepted no earlier than D slots later.

The output buffer holds 16 corrected matrices, counting the one on the output register. The input
stage keeps a credit count of free entries, takes D credits at each acceptance, and gets one back
at each output transfer. ``vis_ready`` is high only when at least D credits (for the direction count
in ``CONTROL``) are free, so the array never stalls. With ``cor_ready`` held high the credits never
run short, and the stream runs at one matrix every S cycles for every direction count.

Determinant-reciprocal unit
---------------------------

The unit receives one Jones matrix J = [[a, b], [c, d]] in two beats of ``jm_data``. It computes
inv(J) = adj(J) · conj(det) / \|det\|\ :sup:`2` with adj(J) = [[d, −b], [−c, a]], using one complex
multiplier of four real multipliers, iteratively. Note that f and q are unsigned 18-bit codes, so
the multipliers take 19-bit signed operands or an unsigned mode. It accepts a new matrix at least every
32 cycles and holds one matrix in its input buffer while it works on the previous one.

The algorithm, with the codes of each step:

1. **Determinant.** D = a · d − b · c, exact, as two 34-bit codes with 26 fraction bits (Q8.26).
2. **Normalization.** z is the smaller of the counts of redundant sign bits of D\ :sub:`re` and
   D\ :sub:`im` in 34 bits (0 to 33). Both parts are shifted left by z and narrowed by 16 bits to
   n, two 18-bit codes (Q1.17). If D is zero the matrix is singular.
3. **Squared magnitude.** m = n\ :sub:`re`\ :sup:`2` + n\ :sub:`im`\ :sup:`2`, exact, a 36-bit
   unsigned code (UQ2.34), between 2\ :sup:`32` and 2\ :sup:`35`.
4. **Singularity test.** The matrix is singular if D is zero, or if z ≥ 7 and
   floor(m / 2\ :sup:`2z−12`) < ``THRESHOLD``. This is \|det\|\ :sup:`2` < ``THRESHOLD`` ·
   2\ :sup:`−32` evaluated on the normalized value. For z ≤ 6 the matrix is never singular.
5. **Mantissa.** h is the position of the leading one of m (32 to 34) and g = h − 34. m is
   narrowed by h − 17 bits to f, an 18-bit unsigned code (UQ1.17, 1 ≤ f < 2).
6. **Seed.** The index i is bits [16:10] of f. The seed is r\ :sub:`0` =
   floor((2\ :sup:`19` + e) / (2e)) with e = 257 + 2i, a 10-bit unsigned code (UQ0.10), the
   reciprocal of the middle of the index interval rounded to nearest. The table has 128 entries.
7. **Newton step.** p = f · r\ :sub:`0` (exact, UQ1.27). q = 2\ :sup:`28` − p narrowed by 10 bits
   to 18 bits (UQ1.17). r\ :sub:`1` = r\ :sub:`0` · q narrowed by 10 bits to 18 bits (UQ1.17).
8. **Scaled conjugate.** w = conj(n) · r\ :sub:`1`, each part narrowed by 17 bits to an 18-bit code
   (Q1.17).
9. **Inverse.** Each element of adj(J) · w is formed as the exact product of the Jones element and
   w (34-bit parts with 30 fraction bits), negated exactly for −b and −c. With s = 24 + g − z, the
   part is narrowed by s bits to Q3.13 if s > 0, and otherwise shifted left by −s and saturated
   symmetrically to 16 bits, like every narrowing.

A singular matrix is written as zero, counted in ``SINGULAR_COUNT`` and flagged in ``FLAGS``.
The value of ``THRESHOLD`` is sampled when the matrix's second beat is accepted.

Jones framing
~~~~~~~~~~~~~

The first beat carries elements 00 and 01 and the station and direction, the second beat
elements 10 and 11 with ``jm_last`` high. A first beat with ``jm_last`` high, or a second beat
with ``jm_last`` low, breaks the framing. The matrix is dropped and one framing error is counted.
After a first beat with ``jm_last`` high the next beat is a first beat again. After a second beat
without ``jm_last`` the unit drops every beat up to and including the next one with ``jm_last``
high, and the beat after it is a first beat.

Register block
--------------

The registers live in the ``clk`` domain. The AXI4-Lite slave on ``s_axi_aclk`` holds one write
request (address, data, strobes) stable and toggles a request bit, and the compute domain performs
the write at the next ``clk`` edge. Reads sample the register file's read multiplexer through the
synchronous path. Event counters and sticky flags count single-cycle ``clk`` events in the ``clk``
domain, so no event is lost between the clocks. The register map and the access rules are in the
interface specification.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock (SDC name)
     - Port
     - Functional mode
     - Scan shift mode
   * - ``clk``
     - ``clk``
     - 1.0 ns
     - 10 ns
   * - ``clk_axi``
     - ``s_axi_aclk``
     - generated, ``clk`` divided by 2, 2.0 ns, rising edges aligned with ``clk``
     - generated, divided by 1, 10 ns

The AXI4-Lite clock comes from the chip's clock generator, divided from the compute clock and in
phase with it. The block times the paths between the two clocks as synchronous paths and keeps the
insertion delays of the two trees within 30 ps of each other. The arrivals at the two clock ports
must differ by no more than 20 ps on the chip. This figure is added to the setup and hold
uncertainty of every path between the two clocks, in both directions, because the chip cannot
repair such a path inside the macro. In timing terms (the clock contract of the integration notes):
at the block's clock pins, after the chip's derate and common-path credit, the latest arrival of
either clock less the earliest of the other is at most 20 ps. The block's own constraints drive
both clock ports from ``BUFx2_ASAP7_75t_R``, which puts ``clk``, whose port carries 14.2 fF, about
21 ps after ``clk_axi`` at FF; that favours hold from ``clk`` into ``clk_axi`` alone, and the flat
check holds the paths between the clocks to the contract instead (section Timing models).

Timing models
~~~~~~~~~~~~~

The chip times its side of each port against the block's Liberty models, with at most 5 ps of
margin. ``flow/model_arcs.tcl`` writes each model's data-pin arcs from the block's own timing, with
the corner alone loaded: setup and hold with the block's derates (data late and clock early for
setup, the reverse for hold, the SRAM at 10%), the cells' own checks and no clock uncertainty, as
tables of the transition at the clock pin and at the input; nominal clock-to-output delays as
tables of the clock pin's transition and the output's total load, the latest in
``jcu_<corner>.lib`` and the earliest in ``jcu_<corner>_min.lib``; and the limits they hold for
(``max_transition`` 80 ps on data inputs and 40 ps on clocks, ``max_capacitance`` 20 fF outside
each output pin). The chip derates the delay arcs by 5% as its own cells and must not apply a
check derate to the block. The project check ``flat_timing`` compares the models with the block
timed flat under two test tops (a flop on each port; each input at ``max_transition`` and each
output at ``max_capacitance``), in setup and hold at SS and FF, under the clock contract, and fails
when a model reads any port path more than 5.0 ps more kindly or when the block's flat hold is under
2 ps. Run 016: worst kinder 4.84 ps, flat internal hold at FF +6.33 ps.

Resets are synchronous and active low. Each is registered once at its port and distributed through
replicated flops, so it acts two edges after the port changes.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum length
     - Clears
   * - ``rst_n``
     - ``clk``
     - 8 cycles of ``clk``
     - Pipeline, sequencer, detinv, write buffer, output buffer, slot counter, credits, registers,
       counters, flags, loaded bits, active set, pending swap. Starts the table clear on release.
   * - ``s_axi_aresetn``
     - ``clk_axi``
     - 4 cycles of ``clk_axi``
     - AXI4-Lite handshake state. Transactions in progress are abandoned without a response.

A reset of one domain alone leaves the other running. A compute reset keeps the AXI4-Lite slave
working, which answers every transaction performed while the compute domain is in reset with
SLVERR, and accepts none in the ``clk_axi`` cycles that the interface excludes (section Resets).
An AXI4-Lite reset leaves the registers, counters, tables and the correction stream untouched.
The signals that cross between the domains take these values while either side is in reset:

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Value while its source is in reset
     - Handling by the receiver in reset
   * - write request toggle, address, data, strobes
     - ``clk_axi`` to ``clk``
     - toggle 0
     - the compute domain follows the toggle without acting while ``axi_in_reset`` is 1
   * - ``axi_in_reset``
     - ``clk_axi`` to ``clk``
     - 1
     - ignored while the compute domain is in reset
   * - register read data
     - ``clk`` to ``clk_axi``
     - reset values of the registers
     - not sampled while the slave is in reset
   * - ``compute_in_reset``
     - ``clk`` to ``clk_axi``
     - 1
     - ignored while the slave is in reset

The minimum lengths cover two edges of registration and distribution, the handshake flags seen by
the other domain at one of its edges, and a margin of two edges. ``rst_n`` is 8 cycles because the
``compute_in_reset`` flag must be seen by the slave for at least two ``clk_axi`` edges.

Modes and scan
~~~~~~~~~~~~~~

The modes are ``func`` and ``shift``. In ``shift`` ``scan_en`` is 1 and both clock ports run at
100 MHz. Every flop is a muxed-D scan flop. The flops form 16 chains, each inside one clock
domain, 15 on ``clk`` balanced to within one flop and one on ``clk_axi``, with ``scan_in[k]`` and
``scan_out[k]`` at the ends of chain k (chain 15 on ``clk_axi``). Clock gates are the kit's ICG
cells behind ``jcu_clock_gate``, with ``scan_en`` on the test enable. The scan ports stand in the
RTL with ``scan_out`` tied low. The flow replaces the flops and stitches the chains by location.
After a scan session the state of the block is undefined, as after power-up, so both resets and a
full reload must follow it.

Floorplan, power and clock tree
-------------------------------

The outline is a rectangle 1.6 times as wide as it is tall, with a starting utilization of 54%,
counted as standard-cell plus macro area over core area at the first synthesis. Each SRAM is
16.72 by 84.0 um, 5,618 um\ :sup:`2` for the four. The core area is
(A\ :sub:`cells` + 5,618) / 0.54, its height the square root of that area over 1.6, and its width
1.6 times the height. The outline is fixed at RTL freeze from the measured area.

The SRAMs stand upright in two facing pairs, one pair for each set, in the north-west and
north-east of the core. Each pair is flush with the north edge and set in from the west or east
edge by a column of about 20 um for the input or output stage and its pins. The left macro of each
pair is mirrored so that both pin sides face a channel of at least 16 um, which holds the read
registers, the write and address registers and the hold buffers that the SRAM inputs need. The
determinant-reciprocal unit and the register block lie between the pairs under the north pins. The
correction array fills the center and the band under the pairs, with the crossbar and operand
registers at its top. The input stage lies along the west edge and the output buffer along the east
edge.

Signals route on M2 to M7, with pins on M4 and M6 on the west and east edges and on M5 and M7 on
the north and south edges. The grid has M1 and M2 rails, M5 and M6 straps, M7 straps, and an M8
and M9 mesh that carries power only. The block's supply pins are the M9 straps. Each SRAM joins the
grid through M5 straps over its M4 rails. Static drop must stay within 3% of the supply on each
rail, with 2 mW assumed for each SRAM. It is measured from the chip's supply bumps over the block,
one bump of each rail on a 50 um pitch in both directions, offset by 25 um between the rails.

The first Vt flavour is LVT, which gives the flops and clock buffers. SLVT is used only where
repair needs it and stays at or below 35% of cells.

Clock plan
~~~~~~~~~~

The ``clk`` tree starts at its pin in the middle of the south edge and clocks the registers of the
compute domain, the clock gates and the four SRAMs. The ``clk_axi`` tree starts at the
``s_axi_aclk`` pin among the AXI4-Lite pins on the north edge and clocks only the AXI4-Lite slave
and its reset register, with no gate. ``clk_axi`` is generated from ``clk`` but starts at its
port, so the two trees are built and balanced inside the block. All registers take the rising
edge, and the trees contain no inverter.

Both trees are built in one pass after placement, from the cells below. The tree stage sets no
cluster size, cluster diameter, fanout or load limit, so the tree builder clusters the sinks with
its defaults and repairs long clock nets itself.

.. list-table::
   :header-rows: 1

   * - Use
     - Cell
     - Placement
   * - Root and tree buffers of both clocks
     - ``BUFx12_ASAP7_75t_L``
     - by the tree builder, then moved off the SRAMs
   * - Clock gate
     - ``ICGx1_ASAP7_75t_L`` in ``jcu_clock_gate``
     - by global placement, with its unit
   * - SRAM clock gate, one for each SRAM
     - ``ICGx8DC_ASAP7_75t_L`` in ``jcu_sram_256x128``
     - at the SRAM's clock pin
   * - Balance chain
     - ``BUFx4_ASAP7_75t_L``
     - at the port of the shorter tree

The gates serve the wide data registers that load on an enable, the operand lines of the
correction array, the event counters and the SRAMs. No gate is cloned or placed by
region. The tree builder gives each gate output a subtree and puts the gates on a separate tree,
which it balances against the free registers of ``clk`` only coarsely. Once the tree is built,
each gate whose registers arrive on average more than 15 ps ahead of the free registers gets a
``BUFx4_ASAP7_75t_L`` on its clock input, up to four, and the arrivals are measured again after
each. An SRAM clock pin counts as a register of its gate. The ECO stage adds the same buffers on
extracted wires to a gate whose registers capture with less than 5 ps of setup while the paths
they launch keep 40 ps, with an SRAM's address, data and enable pins as its capture pins and its
read data as its launch pins. The multipliers and sums of the correction array, the sequencer, the
control registers and the control state of the units are on free branches.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gates
     - Registers behind a gate
     - Flops behind a gate (RTL)
   * - Input stage
     - 1
     - visibility and its tags
     - 152
   * - Crossbar
     - 2
     - A bundle (visibility, inverse, zero flag, tag), C operand
     - 285, 129
   * - Tables
     - 9
     - write buffer, write word of each parity, read channel of each parity, one SRAM each
     - 137, 128 each, one SRAM each
   * - Correction array
     - 4
     - entries 0 and 1 of the visibility and A lines, entries 0 and 1 of the C line
     - 256 each, 128 each
   * - Register block
     - 5
     - one event counter each
     - 32 each
   * - Determinant-reciprocal unit
     - 19
     - two beat buffers, work copy, one group for each step of the iteration, multiplier operands
       and products, result, element, two rounding stages, write tag, four write words
     - 7 to 169
   * - Output buffer
     - 16
     - 15 entries, output register
     - 158 each
   * - Total
     - 56
     -
     -

At ``NUM_CMUL`` = 6 the crossbar has one more gate, for a held copy of the visibility.

Each SRAM is clocked through a gate of its own, enabled by the registered chip enable that also
drives ``ce_in``, so the macro sees clock edges only in its access cycles and the read returns in
the same cycle as with a free clock. The gate's test enable is ``scan_en``, so in shift the macros
are clocked with ``ce_in`` low, as before the gates. ``ICGx1_ASAP7_75t_L`` would give about 190 ps
of rise transition at TT into the macro's 25 fF pin, so the gate is ``ICGx8DC_ASAP7_75t_L``, the
kit's strongest, whose table gives under 30 ps. The tree builder would give the gates and SRAMs a
tree of their own, clocked well ahead of the registers. The gates' clock inputs are therefore
disconnected before the tree is built. Afterwards each gate is placed beside its SRAM's clock pin
and fed from the net that feeds the nearest free register leaf, so that neither the gate nor the
25 fF pin slows a register leaf. A project check (``macro_clocks``) holds that each SRAM clock pin
of the final netlist is driven by its own gate, and reports each SRAM's clock arrival against the
mean arrival of the flops that drive its address, data and enables at SS and FF, with hold into
the SRAM at FF at least 6 ps.

The tree builder sets branch points by geometry. One that falls on an SRAM is pushed to the
macro's far edge, and a branch across an SRAM is routed round it, because the SRAM buses fill M6
over the macro. Either costs up to 220 ps of slew and 100 ps of skew. Before legalization the tree
stage therefore corrects the ``clk`` tree in three steps:

- A buffer within 3 um of an SRAM is moved just off it, on the side of most of its loads, leaves
  first.
- A leaf buffer that stands across an SRAM from the median of its registers is moved to that
  median.
- A buffer whose driver stands across an SRAM is fed from the nearest driver on its side with the
  same level, the same gate and an arrival within 15 ps. A driver left without loads is removed.

The buffer that drives a gate is left out of these steps, so that it stays beside its gate. The
buffers above it take part, because a trunk to a gate left on an SRAM was routed round it in
run 009. In run 007 the stage moved 150 buffers and fed 28 from their side.

The paths between the two clocks are timed as synchronous, so the trees are balanced once built.
Their mean arrivals at SS are compared with clock wires of 0.12 fF/um, the capacitance of the
extracted tree, because at the 0.17 fF/um of M5 the ``clk`` tree reads 40 ps slower than
extracted. Buffers are added one at a time at the port of the shorter tree until the two means
meet the target in the table below, and the stage fails after 20 buffers. The ECO stage compares
the means again on extracted wires and shortens or lengthens the chain at ``s_axi_aclk`` by whole
buffers when they miss it. This keeps the trees well inside the limit on their insertion delays
given under Clocks, resets and modes.

The tree stage sets no slew target and times only the slow and fast corners. The tree is
held to the limits below, which sign-off checks. Figures from global-route wires read about 50 ps
slower on average than extracted ones.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or target
     - Measured
   * - Slew at register clock pins, TT
     - at most 60 ps
     - run 005: 150.35 ps, 29 of 8,537 pins over, behind a table write gate.
       Run 006 (variant C, SS, global route): no pin over 45 ps. Run 007: within the limit.
   * - Registers on port paths, from the mean arrival of their clock, every corner
     - within 5% of the period (50 ps on ``clk``, 100 ps on ``clk_axi``)
     - run 005 (SS): 96.4 ps, 6 of 517 over. Run 006 (variant C, SS, global route): +45.2 ps.
       Run 007: within the limit.
   * - Mean of each gated subtree against the mean of the free registers of ``clk``, SS
     - within ±40 ps on extracted wires (target)
     - run 005 (SS, extracted): gated registers at 308 to 396 ps, free ones at 342 to 449 ps,
       mean arrival 352 ps. Run 006 (variant C, SS, global route): 181.3 ps. Run 011 (route stage's
       extraction): −11.3 to +36.6 ps against a free mean of 360.5 ps, all registers at 335 to
       402 ps.
   * - Mean insertion, ``clk`` minus ``clk_axi``, SS
     - within 12 ps after the tree and after the ECO (target)
     - run 005: −15.0 ps. Run 007: −7.3 ps (358.6 and 365.9 ps, and 206.1 and 212.1 ps at FF).

The tree stage estimates clock wires on M5, whose 19 ohm/um stand in for the platform's 51 ohm/um
clock estimate, and builds the tree for M5 and M6. The route and ECO stages route clock nets on M5
to M7, so that a branch can pass round M6 over an SRAM. The tree builder gives the nets near the
root of each tree a non-default rule of double spacing at the default width (109 nets in run
012). The ECO stage routes without these rules and restores them afterwards, because read back
into a new router session the clock nets' pin stubs on M1 and M2 break the double spacing to the
rails.

After the tree is balanced, and before hold repair, each scan chain is ordered by clock leaf. A
chain keeps its flops and its path over the die, the flops of one leaf follow each other, and each
leaf takes the mean position of its flops in the old order. A shift path then crosses between
leaves about once a leaf. In run 006 this left 1,485 shift paths between leaves in the 16 chains
and cut the hold buffers of the tree stage from 3,589 to 1,927. Run 007 inserted 2,017.

Hold is repaired with a margin that depends on the wires of the stage. The tree and route stages
also widen the hold uncertainty from ``clk`` to ``clk_axi`` for the repair and restore it before
their timing summaries.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wires
     - Hold margin
     - Added to ``clk`` to ``clk_axi`` hold uncertainty
     - Reason
   * - Clock tree
     - placement estimates
     - 6 ps
     - 20 ps
     - Margin ahead of the route, where hold on global-route wires reads better than extracted.
   * - Route
     - global route
     - 15 ps, 25 ps into the SRAMs
     - 20 ps
     - Hold reads about 8 ps better on global-route wires than extracted. In run 007 the paths
       from the event counters to the AXI4-Lite read data register passed with 15 ps and missed
       by 2.3 ps at FF once extracted. Paths into the SRAM pins lose more: the table write data
       passed with 15 ps and ended at +0.6 ps in run 011. Their 10 ps more is a hold uncertainty
       on the SRAMs' clock pins, set for the repair only.
   * - ECO
     - extracted
     - 8 ps
     - none
     - The sign-off tool's closing notes (section "asap7, at 20,000 cells and more") report hold
       inside a block 4 to 6 ps worse in flat chip timing than alone. The flow's extraction and
       sign-off's gave the same worst hold slack at FF within 0.1 ps in run 012. The repair
       reaches 8 ps on the extracted wires, and the routing of its own changes can lose some of
       it (+6.3 ps at FF in sign-off in run 016). Under the clock contract the flat check reads the
       block's hold at FF as +6.33 ps flat and alone (run 016), above the 2 ps that it enforces.

The route stage repairs slew, capacitance and fanout on global-route wires with a slew margin of
25%, so that a net routed round an SRAM still meets the 320 ps limit of the cells' Liberty. In
run 011, repaired without a margin, two nets met the limit on global-route wires and missed it by
up to 23 ps once routed. The ECO repairs them again on the extracted wires before its timing
repair.

Sizes and margins
~~~~~~~~~~~~~~~~~

The outline was sized from the synthesized area at RTL freeze. With 8,572 um\ :sup:`2` of
standard cells (run 003) and 5,618 um\ :sup:`2` of SRAM, the core is 14,190 / 0.54 =
26,278 um\ :sup:`2`, rounded to whole rows and sites at 1.6:1 as 205.254 by 128.25 um. The die
adds a margin of 1.08 um on each side for the pins, 207.414 by 130.410 um (27,048.9 um\ :sup:`2`).
These figures are fixed, so a later netlist keeps the outline and shows its own starting
utilization, which must stay within two points of 54%. With T in Q5.17 it is 55.3% (run 010).
The placer works to a local density of 0.85. At 0.60 it spread the determinant-reciprocal unit
into the channels west of the SRAMs, and its paths across an SRAM were routed round the macro
(run 010, −104.5 ps at SS at global route, against −6.0 ps at 0.85 in a trial of run 011).

Each SRAM pair takes two macros of 16.72 um, a channel of 20 um between their pin sides and a
column of 20 um to the core edge, 73.4 um in all. The channel is wider than the 16 um minimum so
that the rows between the 2 um macro halos are long enough to carry a tap. Between the pairs
58.4 um remain for the determinant-reciprocal unit, the register block and the north pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Length used
     - Pitch
     - Layers
   * - West
     - 154 (``vis_*``)
     - 124 um
     - 0.81 um
     - M4 and M6, alternating
   * - East
     - 160 (``cor_*``)
     - 124 um
     - 0.78 um
     - M4 and M6, alternating
   * - North
     - 176 (``jm_*``, ``s_axi_*``)
     - 58.4 um, between the pairs
     - 0.33 um
     - M5 and M7, alternating
   * - South
     - 35 (``clk``, ``rst_n``, ``scan_*``)
     - 16 slots
     - 
     - M5

Each port budget leaves the rest of the cycle to the logic between the pin and its first or last
register, less 30 ps of uncertainty and the 5% derate. ``vis_valid`` has 600 ps to reach the load
enables of the 152-bit input register through a buffer tree, and ``cor_ready`` has 500 ps to reach
the output register and the buffer pointers. Outputs leave from flops next to their pins, with
500 ps (``cor_*``), 600 ps (``vis_ready``), 550 ps (``jm_ready``) and 1.0 ns (``s_axi_*``) for the
clock-to-output delay and the wire. The 20 ps allowed between the arrivals at the two clock ports
is added to the uncertainty of every path between the clocks, so those paths have 50 ps of setup
and 28 ps of hold uncertainty.

Power
-----

Power is judged on the ``workload`` test of the testbench at 1 GHz, over the window from
``workload_start_ns`` to ``workload_end_ns``, at TT, on the final netlist with its extracted
parasitics and the activity of a simulation without cell delays, so glitch power is left out. The
SRAM has a typical view only, so every power figure is an estimate. The specification's limits
add 2 mW for each SRAM (8 mW for the four) as the static-drop assumption, and no design change
recovers it.

The block must draw at most 40.0 mW, which the sign-off configuration holds as a goal on
``power_mw``. The budget by sign-off's groups is below. Leakage is counted inside the groups.

.. list-table::
   :header-rows: 1

   * - Group
     - Run 013
     - Budget
     - Run 014
     - What holds it
   * - Macros, with the 8 mW allowance
     - 19.4 mW
     - 10.5 mW
     - 9.9 mW
     - SRAM clock gates
   * - Clock tree
     - 4.7 mW
     - 4.5 mW
     - 4.4 mW
     - gated operand lines and counters
   * - Sequential
     - 8.3 mW
     - 7.5 mW
     - 7.5 mW
     - gated operand lines and counters
   * - Combinational
     - 17.4 mW
     - 17.5 mW
     - 17.4 mW
     - SRAM read data held between accesses
   * - Total
     - 49.8 mW
     - 40.0 mW
     - 39.2 mW
     -

The SRAM's Liberty charges 1.345 pJ of internal power on each edge of its clock, whatever
``ce_in`` is, which is 2.69 mW a macro at 1 GHz. The workload enables the four macros in 9.5%,
10.2%, 17.8% and 14.4% of the cycles (run 013), so with the clock gated the macros should draw
about 1.4 mW of the 10.8 mW. Between accesses the macro's read data then holds, and the read
channel multiplexers stop switching.

A flop on a free branch costs about 2.1 uW at 1 GHz in run 013 even when its data holds: 1.26 uW
in its clock pin and about 0.8 uW as its share of the leaf buffers (2.98 mW in 306 leaves). Each
entry of the correction array's operand lines is read in one cycle of a 4-cycle slot and changes
at most once a slot, so it is clocked only in the cycle after its valid flag reaches it. The
event counters are clocked only on an event, a clear or reset. The multiplier pipelines load new
products in every cycle of full-rate traffic and stay on free branches.

Size
----

The plan estimated about 35,000 cells after synthesis. Synthesis of the complete RTL (run 003 in
``runs/``) counted 60,610 cells and 8,572 um\ :sup:`2` of standard cells, leaving out 5,480 buffers
on unread constant outputs that the floorplan stage deletes:

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned cells
     - Synthesized cells
     - Flops
     - Area (um\ :sup:`2`)
   * - Correction array at ``NUM_CMUL`` = 4
     - 18,000
     - 35,277
     - 3,106
     - 4,879
   * - Determinant-reciprocal unit
     - 7,000
     - 14,587
     - 1,222
     - 1,821
   * - Tables and crossbar
     - 3,000
     - 3,675
     - 1,153
     - 518
   * - Output buffer
     - 4,000
     - 4,909
     - 2,557
     - 1,057
   * - Input stage and sequencer
     - 1,500
     - 554
     - 200
     - 86
   * - Register block
     - 2,000
     - 1,587
     - 297
     - 210

The table was measured with T in Q5.15. Q5.17 adds two bits to every x operand, product, sum and
T register of the array, 104 flops in all at ``NUM_CMUL`` = 4, and makes each of the 16 real
multipliers 22 by 16 or 22 by 17 bits instead of 20 by 16 or 20 by 17. The 5,480 buffers drove
the constant bits of the partial-product rows, which carried a keep attribute. The attribute now
sits on the partial-product gates alone. Synthesis at Q5.17 (run 010) counts 62,870 cells and
8,949 um\ :sup:`2`, the array 37,846 cells with 3,210 flops and 5,293 um\ :sup:`2`, and leaves
84 gates whose products the adder tree does not read.

The array and the determinant-reciprocal unit are about twice the estimate, because ABC maps the
hand-written carry-save trees for delay into many small ASAP7 cells (about 2,200 cells for each of
the array's 16 real multipliers). The planned size is therefore corrected to about 61,000 cells
after synthesis and about 70,000 placed with scan, taps, hold buffers, repair and the clock tree.
``NUM_CMUL`` stays 4, the only legal value that keeps one direction every 4 cycles without idle
multipliers.
