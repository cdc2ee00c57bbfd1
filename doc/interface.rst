Jones correction unit: interface
================================

This document specifies what is seen at the ports and registers of ``jcu``. The arithmetic that
produces the corrected data is given in the specification (``doc/specification.rst``) and in the
reference model.

Cycles are counted in rising edges of ``clk`` unless ``clk_axi`` is named. A transfer on a
valid/ready interface takes place at a rising edge at which both signals are high. Every output
port is driven by a flop. ``vis_valid``, ``cor_ready``, ``jm_valid`` and ``jm_last`` act within their
cycle, as the handshakes require. A source may lower ``vis_valid`` or ``jm_valid`` without a
transfer. All other inputs are registered at the boundary before they act.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - 
     - south
     - Compute clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - south
     - Compute reset, synchronous, active low
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - south
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - ``clk``, bit 15 ``clk_axi``
     - south
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``clk``, bit 15 ``clk_axi``
     - south
     - Scan chain outputs. In functional mode they follow the last flop of each chain
   * - ``vis_valid``
     - in
     - 1
     - ``clk``
     - west
     - Visibility valid
   * - ``vis_ready``
     - out
     - 1
     - ``clk``
     - west
     - Visibility ready
   * - ``vis_data``
     - in
     - 128
     - ``clk``
     - west
     - Visibility matrix V, four Q1.15 complex elements
   * - ``vis_sta_i``, ``vis_sta_j``
     - in
     - 6, 6
     - ``clk``
     - west
     - Stations i and j of the baseline
   * - ``vis_chan``
     - in
     - 12
     - ``clk``
     - west
     - Channel tag, passed through
   * - ``cor_valid``
     - out
     - 1
     - ``clk``
     - east
     - Corrected matrix valid
   * - ``cor_ready``
     - in
     - 1
     - ``clk``
     - east
     - Corrected matrix ready
   * - ``cor_data``
     - out
     - 128
     - ``clk``
     - east
     - Corrected matrix O, four Q1.15 complex elements
   * - ``cor_sta_i``, ``cor_sta_j``, ``cor_chan``
     - out
     - 6, 6, 12
     - ``clk``
     - east
     - Tags of the visibility
   * - ``cor_dir``
     - out
     - 3
     - ``clk``
     - east
     - Direction d of this output
   * - ``cor_last``
     - out
     - 1
     - ``clk``
     - east
     - High on the last direction of a visibility
   * - ``cor_flags``
     - out
     - 2
     - ``clk``
     - east
     - Bit 0 saturated, bit 1 zeroed inverse
   * - ``jm_valid``
     - in
     - 1
     - ``clk``
     - north
     - Jones beat valid
   * - ``jm_ready``
     - out
     - 1
     - ``clk``
     - north
     - Jones beat ready
   * - ``jm_data``
     - in
     - 64
     - ``clk``
     - north
     - Two Q3.13 complex Jones elements
   * - ``jm_last``
     - in
     - 1
     - ``clk``
     - north
     - High on the second beat of a matrix
   * - ``jm_station``, ``jm_dir``
     - in
     - 6, 3
     - ``clk``
     - north
     - Station and direction, read on the first beat
   * - ``s_axi_aclk``
     - in
     - 1
     - 
     - north
     - Register clock, ``clk`` divided by 2, rising edges aligned with ``clk``
   * - ``s_axi_aresetn``
     - in
     - 1
     - ``clk_axi``
     - north
     - Register interface reset, synchronous, active low
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - 
     - 
     - ``clk_axi``
     - north
     - AXI4-Lite slave, 8-bit addresses (``awaddr``, ``araddr``), 32-bit data, 4 strobes,
       2-bit responses, without ``prot`` signals

Port budgets
~~~~~~~~~~~~

Delays count from the mean clock arrival at the registers. Every input is driven by
``BUFx2_ASAP7_75t_R`` and every output carries 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay, func
     - Output delay, func
   * - ``vis_*``
     - 400 ps
     - 400 ps
   * - ``cor_*``
     - 500 ps
     - 500 ps
   * - ``jm_*``
     - 450 ps
     - 450 ps
   * - ``s_axi_*`` (on ``clk_axi``)
     - 1.1 ns
     - 1.0 ns
   * - ``rst_n``
     - 500 ps
     - 
   * - ``s_axi_aresetn`` (on ``clk_axi``)
     - 1.1 ns
     - 
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 4 ns in ``shift``
     - 4 ns in ``shift``

In ``shift`` every other port also has 4 ns each way. ``scan_en`` is held at 0 in ``func`` and at 1
in ``shift``.

Visibility input
----------------

Data, stations and channel are taken at the accepting edge. ``vis_ready`` is high in at most one
cycle of every slot of S = 4 cycles (``NUM_CMUL`` = 4), so two acceptances are always a multiple of
4 cycles apart. After a visibility with D directions is accepted, ``vis_ready`` stays low for at
least the next D slots, and rises in the last cycle of slot D if the output buffer has room for the
next visibility. An output transfer at edge T makes room for a ``vis_ready`` that rises at edge
T + 2 or later. With ``cor_ready`` held high, a new visibility can be accepted every 4·D cycles,
one corrected matrix every 4 cycles. ``vis_ready`` is low while the compute domain is in reset and
may be high, and the stream runs, during the table clear.

Any 6-bit station numbers are legal, including i = j. ``vis_ready`` does not depend on
``vis_valid``, and a source may hold ``vis_valid`` high for any time.

Corrected output
----------------

For each accepted visibility the unit sends D corrected matrices, for directions 0 to D − 1 in
order, with the visibility's stations and channel, ``cor_dir`` = d, and ``cor_last`` high on
direction D − 1. D is ``NDIR_M1`` + 1 as ``CONTROL`` holds it in the cycle before ``vis_ready``
rises for the visibility.
Outputs appear in acceptance order. ``cor_valid`` stays high, with all ``cor_*`` outputs stable,
until the transfer.

With ``cor_ready`` high, the first output of a visibility accepted at edge 0 is driven from edge 18
(``cor_valid`` is high in the cycle after edge 18, and the transfer takes place at edge 19), and
direction d from edge 18 + 4d. This latency is the same for every direction count, station pair,
set and table update. Under back-pressure outputs wait in a 16-entry buffer, and ``vis_ready``
stops new visibilities so that the buffer never overflows. Under back-pressure each output is
presented in the cycle after the transfer of the one before it. No output is lost or repeated.

``cor_flags[0]`` is high when any narrowing of the output or of its intermediate T saturated.
``cor_flags[1]`` is high when either inverse used was zero: a singular matrix, a word not written
since the table clear, or a set that was not loaded when the visibility was accepted. A zeroed
inverse gives an all-zero ``cor_data``.

Jones stream
------------

A matrix is two beats. The first beat carries element 00 in bits [31:0] and element 01 in bits
[63:32], with ``jm_station`` and ``jm_dir``, and ``jm_last`` low. The second beat carries elements
10 and 11 in the same places, with ``jm_last`` high. Its station and direction are not read. Each
element has its real part in the low 16 bits. The inverse is written to the shadow set and replaces
any earlier inverse of that station and direction there.

``jm_ready`` is low while the compute domain is in reset, during the table clear, while the unit's
input buffer is full, and during a swap barrier. The barrier lowers ``jm_ready`` from the second
``clk`` edge after the edge that takes the ``SWAP`` write, unless a matrix is partly received. A first
beat accepted before that belongs to the solution being loaded, and its matrix is written into the
shadow set before the sets change. The unit accepts at least one matrix every 32
cycles under sustained traffic. Framing errors are handled as the specification states: the
matrix is dropped and counted, and the unit resynchronizes.

Register map
------------

Addresses are byte addresses. Bits [1:0] of the address are ignored. Reserved bits read as 0 and
ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4A435501
     - Block identifier and version
   * - 0x04
     - ``CONTROL``
     - RW
     - 0x00000007
     - [2:0] ``NDIR_M1``, direction count minus one
   * - 0x08
     - ``SWAP``
     - WO
     - 
     - [0] write 1 to request a set swap. Reads as 0
   * - 0x0C
     - ``STATUS``
     - RO
     - 0x00000008
     - [0] ``ACTIVE_SET``, [1] ``SWAP_PENDING``, [2] ``ACTIVE_LOADED``, [3] ``CLEARING``,
       [4] ``SET0_LOADED``, [5] ``SET1_LOADED``
   * - 0x10
     - ``THRESHOLD``
     - RW
     - 0x00100000
     - [31:0] singularity threshold on \|det\|\ :sup:`2`, in units of 2\ :sup:`−32`
   * - 0x14
     - ``FLAGS``
     - RW1C
     - 0x00000000
     - [0] ``SINGULAR``, [1] ``FRAMING``, [2] ``SATURATED``, [3] ``ZEROED``, sticky
   * - 0x18
     - ``SINGULAR_COUNT``
     - RO, write clears
     - 0
     - Jones matrices found singular
   * - 0x1C
     - ``FRAMING_COUNT``
     - RO, write clears
     - 0
     - Jones framing errors
   * - 0x20
     - ``SATURATED_COUNT``
     - RO, write clears
     - 0
     - Corrected matrices sent to the output buffer with ``cor_flags[0]`` high
   * - 0x24
     - ``VISIBILITY_COUNT``
     - RO, write clears
     - 0
     - Visibilities accepted
   * - 0x28
     - ``MATRIX_COUNT``
     - RO, write clears
     - 0
     - Jones matrices written to the tables, zeroed ones included

``STATUS`` reads 0x00000008 right after the compute reset, while the clear runs, and 0x00000000
after it. ``CLEARING`` falls at edge R + 257, with R as in section Resets. Counters are 32 bits
and wrap. ``FLAGS[3]`` is set by every output with ``cor_flags[1]`` high, ``FLAGS[2]`` by every
output with ``cor_flags[0]`` high.

Each event is counted, and sets its flag, at a fixed ``clk`` edge. The register holds the new value
from that edge on, so a read that samples at that edge includes the event.

.. list-table::
   :header-rows: 1

   * - Event
     - Counter and flag
     - Counted at edge
   * - Visibility accepted at edge A
     - ``VISIBILITY_COUNT``
     - A + 1
   * - Framing error in the beat accepted at edge A
     - ``FRAMING_COUNT``, ``FLAGS[1]``
     - A + 1
   * - Direction d of a visibility accepted at edge A, saturated or zeroed
     - ``SATURATED_COUNT``, ``FLAGS[2]``, ``FLAGS[3]``
     - A + L + 1 + S·d, with L the latency at that ``NUM_CMUL`` (18 and S = 4 at 4), with or
       without back-pressure
   * - Inverse written to its table, singular or not, second beat accepted at edge B
     - ``MATRIX_COUNT``
     - B + 33 in an idle unit, at most B + 54 when matrices queue (``NUM_CMUL`` = 4), and always
       before the sets change at the next swap
   * - Singular matrix handed to the write buffer
     - ``SINGULAR_COUNT``, ``FLAGS[0]``
     - B + 32 in an idle unit, and at least one edge before ``MATRIX_COUNT`` counts it

Responses
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Access
     - Response
     - Effect
   * - Read of 0x00 to 0x28
     - OKAY
     - Register value
   * - Read of any other address
     - SLVERR
     - Data 0
   * - Write of ``CONTROL``, ``THRESHOLD``
     - OKAY
     - Bytes with their strobe set are written
   * - Write of ``SWAP``, ``FLAGS``
     - OKAY
     - Acts on byte 0 if ``wstrb[0]`` is set
   * - Write of a counter
     - OKAY
     - Clears the counter if any strobe is set
   * - Write of ``ID``, ``STATUS`` or any other address
     - SLVERR
     - None
   * - Any access performed while the compute domain is in reset
     - SLVERR
     - None, read data 0

AXI4-Lite behaviour
~~~~~~~~~~~~~~~~~~~

The slave has one write and one read in progress at most. ``awready`` and ``wready`` are high when
the slave holds no write address, respectively no write data, and no write response is waiting,
except in the cycles that the reset rule in section Resets excludes. Address and data may come
in either order or together. The write is performed at the first ``clk_axi`` edge after both are
held, takes effect in the registers at the ``clk`` edge that follows, and ``bvalid`` rises at the
next ``clk_axi`` edge. ``arready`` is high when no read is in progress, with the same exception. A
read accepted at a ``clk_axi`` edge returns the register values as they stand after the ``clk``
edge that follows, with ``rvalid`` rising at the next ``clk_axi`` edge. ``bvalid`` and ``rvalid``
stay high until ``bready`` and ``rready``.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one register, table, set or
counter, and the bench run (by its ``+test`` argument in ``design.json``) that reaches and checks
the case. An edge "takes" a register write when the write acts in the ``clk`` domain, which is the
``clk`` edge after the ``clk_axi`` edge that performs it.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Case
     - Outcome
     - Bench run
   * - Read and write of one register accepted at the same ``clk_axi`` edge, or the read earlier
     - The read returns the value before the write
     - ``axi``
   * - Read accepted at the edge that performs the write or later
     - The read returns the value after the write
     - ``axi``
   * - Read and write of different registers accepted at the same edge
     - Each acts as if alone. ``SWAP`` reaches ``STATUS`` as the ``SWAP`` row below states
     - ``axi``
   * - Counter read whose ``clk`` edge after acceptance is the edge at which an event is counted
     - The read includes the event
     - ``axi``
   * - Counter clear taken at the edge at which an event is counted
     - The counter becomes 1, the event is not lost
     - ``axi``, for ``FRAMING_COUNT`` and ``VISIBILITY_COUNT``
   * - ``FLAGS`` write of 1 taken at the edge at which the flag's event is counted
     - The flag stays set
     - ``axi``, for ``FLAGS[1]`` and ``FLAGS[3]``
   * - ``CONTROL`` write while visibilities are in flight or waiting
     - Each visibility keeps the direction count it was accepted with. A write taken at the edge
       where ``vis_ready`` rises for a visibility, or later, applies to the next one
     - ``axi``, at both alignments of the slot grid to ``clk_axi``, and ``dircount``
   * - ``THRESHOLD`` write while a matrix is received or inverted
     - The matrix uses the value that ``THRESHOLD`` holds when its second beat is accepted. A write
       taken at that edge applies to the next matrix
     - ``axi``, and ``arith``
   * - Swap request while a swap is pending
     - No effect when taken before the edge at which the sets change. A request taken at that edge
       or later starts the next swap
     - ``axi``, at both alignments, and ``swap``
   * - ``SWAP`` write, then a ``STATUS`` read accepted at or after the edge where ``bvalid`` rises
     - ``SWAP_PENDING`` reads 1 until the swap has taken place. A ``STATUS`` read accepted earlier
       may read ``SWAP_PENDING`` as 0 or 1
     - ``swap``
   * - Swap request against a matrix partly received or still in the unit
     - The matrix completes and is written into the old shadow set before the sets change. A first
       beat accepted before ``jm_ready`` falls belongs to that solution
     - ``swap``
   * - Swap request during the table clear
     - Pending until the clear ends, then the barrier runs
     - ``swap``
   * - Visibility accepted at the edge at which the sets change
     - The visibility uses the new active set
     - ``swap``
   * - Visibility accepted before the sets change
     - All its directions use the old set, even reads issued after the change
     - ``swap``
   * - Write of the next solution into a table that the old set's last reads still use
     - The reads keep their slots. The write waits until no visibility accepted before the swap
       has a read of that set to come
     - ``swap``, as far as the ports reach it (design review, R2-1)
   * - Two matrices of one solution for the same station and direction
     - The later inverse stays
     - ``framing``
   * - Same-parity station pair, both inverses from one table
     - The reads fall in different slot cycles. Result and latency are those of any other pair
     - ``arith``, ``dircount``, ``workload``
   * - Visibility accepted during the table clear
     - Accepted, corrected with zero inverses and flagged zeroed
     - ``reset``
   * - Output transfer and visibility acceptance in the same cycle
     - The credit returned and the credits taken both count, and the buffer never overflows
     - ``backpressure``
   * - Table write due while ``scan_en`` is 1 or in the two cycles after it falls
     - The write waits
     - ``scan``, as far as the ports reach it (design review, DR-11)
   * - ``rst_n`` with a swap pending or the table clear running
     - The swap is dropped, set 0 is active with neither set loaded, and the clear starts again
     - ``reset``
   * - ``s_axi_aresetn`` acting at or before the ``clk_axi`` edge that would perform a write
     - The write is abandoned and has no effect
     - ``reset``
   * - ``s_axi_aresetn`` acting after the edge that performs a write
     - The write takes effect, no response is given
     - ``reset``
   * - ``rst_n`` acting at the ``clk`` edge that takes a write, or at the ``clk`` edge after which a
       read samples the registers
     - The access is answered with SLVERR, and a write has no effect
     - ``reset``

Resets
------

A reset acts two edges after its port: sampled low at edge E, it loads the reset values at edge
E + 2 and at every edge up to two edges after it is first sampled high again. The slave accepts no
transfer at a ``clk_axi`` edge that comes two or three ``clk`` edges after a ``clk`` edge at which
the compute reset acted.

``rst_n`` must be low for at least 8 ``clk`` cycles and ``s_axi_aresetn`` for at least 4
``clk_axi`` cycles. The first access after each reset ends is accepted: a visibility in the slot
after ``vis_ready`` rises, a register access at the first ``clk_axi`` edge after ``awready``,
``wready`` or ``arready`` rises. ``jm_ready`` rises when the table clear is done: with edge R the
first edge that samples ``rst_n`` high, it is high in the cycle after edge R + 258, unless a swap
request is pending, which keeps it low until the swap completes. Each reset's effect on the other
domain is given in the specification.

After power-up, and after a scan session, the state of the block is undefined until both resets
have acted. They may be applied together, or one after the other in either order.
