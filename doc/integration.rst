Integration notes
=================

``jcu`` is a flat ASAP7 hard macro of 207.414 by 130.410 um, closed at 1.0 GHz at SS (0.63 V,
100 C), and the correlator chip carries 16 copies of it. Visibilities enter on the west edge and
corrected matrices leave on the east edge, so that the chip's dataflow runs straight through each
copy. The Jones stream and the AXI4-Lite slave are on the north edge, and the clock, the compute
reset and the scan ports on the south edge. The ports and registers are specified in the interface
specification (``doc/interface.rst``).

The block is signed off in ``func`` and ``shift`` (release 2.2, run 014), and the views are built
from the final routed database of that run. It draws 39.2 mW at 1 GHz on the testbench's workload
(TT, estimate, 8 mW of it the allowance for the SRAMs), 627 mW for the chip's 16 copies.

Placement
---------

Every copy is placed in R0, with its origin on the 50 um lattice of the chip's VDD bumps, so that
the block's M9 straps lie under the bumps of their own rail (see Power). The pitch between copies is
therefore a multiple of 50 um in both directions, for example 250 by 150 um, which leaves channels
of 42.6 and 19.6 um. MX keeps the straps on the bump columns and turns the north and south edges
over, but the drop was not measured for it. MY and R180 exchange the west and east edges and are not
allowed.

The abstract obstructs M1 to M7 over the whole outline. On M8 and M9 the block holds only its supply
straps, which are pins, and the rest of those two layers is obstructed. The chip places no cell
inside the outline and routes nothing over it except its supply connection to the straps. A
placement halo of 2 um, as around the SRAMs inside the block, keeps the chip's cells clear of the
edge pins. Note that the flow's tap placer gives no tap to a row shorter than 14 um beside a macro,
so a channel between copies either holds rows of at least 16 um or none.

Pins
----

The pins lie on the die edge, on the routing tracks, and are reached from outside the outline. The
core is inset 1.08 um from the die edge on every side, and the pins lie in that margin.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
     - Span
     - Pitch
   * - West
     - ``vis_*``
     - 154
     - M4 and M6, alternating
     - y = 3.5 to 126.9 um
     - 0.76 to 0.86 um
   * - East
     - ``cor_*``
     - 160
     - M4 and M6, alternating
     - y = 3.5 to 126.9 um
     - 0.72 to 0.83 um
   * - North
     - ``jm_*``, ``s_axi_*``
     - 176
     - M5 and M7, alternating
     - x = 74.7 to 132.8 um, between the SRAM pairs
     - 0.28 to 0.37 um
   * - South
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 35
     - M5, with ``scan_out`` on M7
     - x = 6.5 to 200.9 um
     - 16 slots of 12.8 um

The pitch counts between neighbouring pins, which alternate between the two layers of their edge.
The M4 and M5 pins are 0.024 um wide and 0.096 um long, and the M6 and M7 pins 0.032 um wide and
0.128 um long. ``clk`` is at x = 103.69 um, the middle of the south edge, with ``rst_n`` and
``scan_en`` beside it. ``s_axi_aclk`` is at x = 99.90 um on the north edge. Chain k has
``scan_in[k]`` and ``scan_out[k]`` in one slot, chains 0 to 14 from west to east and chain 15 in the
slot east of the middle.

Power
-----

The block has one supply, VDD at 0.63 V at SS, and ground VSS. Its grid has rails on M1 and M2,
straps on M5, M6 and M7, and a mesh of M8 and M9 that carries power only.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - VSS centres
     - VDD centres
   * - M9
     - vertical
     - 1.6 um
     - x = 8.333 + 16.667i um
     - x = 16.667 + 16.667i um
   * - M8
     - horizontal
     - 1.6 um
     - y = 5.08 + 10.8j um
     - y = 10.48 + 10.8j um

Coordinates count from the die's lower-left corner. The straps run over the core, from 1.07 um to
129.34 um on M9. The abstract gives both layers as supply pins, and in the layout the pins are
labelled on M9.

The chip feeds the block through 16 um bump pads at 50 um pitch per rail, the VSS pads offset half a
pitch. The VDD pads are centred at (50 + 50i, 50 + 50j) um of the block and the VSS pads at
(25 + 50i, 25 + 50j) um, 8 VDD and 12 VSS pads over the outline. Each pad lands on the M9 strap of
its rail under it and feeds that strap along the pad's length. The VSS pads of the top row
(y = 125 um) overhang the north edge by 2.6 um and feed their straps only up to the straps' ends.
Sign-off analyses the static drop for this feed with 2 mW for each SRAM (estimate).

.. list-table::
   :header-rows: 1

   * - Drop
     - Limit
     - Figure
     - Run
   * - Static, VDD, from the pads to the cells
     - 3% of the supply
     - 1.69% (11.8 mV), in the south-west
     - 014
   * - Static, VSS
     - 3% of the supply
     - 1.14% (8.0 mV)
     - 014

The 3% limit of the specification is the block's share of the drop. The drop in the chip's grid
above M9 (bumps, redistribution and package) adds to it and must be budgeted by the chip.

Clocks
------

``clk`` is the compute clock, 1.0 GHz in functional mode. ``s_axi_aclk`` must be ``clk`` divided
by two, with its rising edges aligned with those of ``clk``. The block times the paths between the
two clocks as synchronous paths and allows 20 ps of difference between the arrivals at its two
clock ports, which it adds to their setup and hold uncertainty. The chip must deliver both clocks
to every copy within that difference. The two trees inside the block are balanced to within 30 ps of
each other (9.8 ps at SS in run 014). In scan shift both ports run at 100 MHz, and
``s_axi_aclk`` is not divided.

The timing model gives the insertion delay of each tree as the clock tree path of its port. OpenSTA
takes that delay as balanced by the chip's tree when clocks are ideal and leaves it out of every
arc, so the block must be timed with propagated clocks once the chip's tree is built.

Resets
------

Both resets are synchronous and active low, and each acts two edges after its port.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum length
     - Input delay, func
   * - ``rst_n``
     - ``clk``
     - 8 cycles of ``clk``
     - 500 ps
   * - ``s_axi_aresetn``
     - ``s_axi_aclk``
     - 4 cycles of ``s_axi_aclk``
     - 1.1 ns

After a compute reset the tables are cleared, and ``jm_ready`` is high from the cycle after edge
R + 258, R being the first edge that samples ``rst_n`` high. The solver then loads the tables, and
the first swap makes them live. A reset of one domain alone leaves the other running, as the
specification describes.

Scan
----

The block has 16 chains of muxed-D scan flops, stitched by location after placement.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length
   * - 0 to 14
     - ``clk``
     - 562 or 563 flops, balanced to one flop
   * - 15
     - ``s_axi_aclk``
     - 95 flops

Shift runs at 100 MHz with ``scan_en`` at 1, and every scan port has 4 ns of input and output delay
in ``shift``. In functional mode ``scan_en`` must be held at 0, and ``scan_out`` then follows the
last flop of each chain. The ASAP7 scan flop has only an inverted output, so a chain inverts the
data an odd or even number of times depending on its length. The chain order is in
``reports/scan_chains.txt`` of the build. After a scan session the table contents are undefined, so
a compute reset and a full reload must follow it.

Port budgets
------------

The budgets of ``constraints/jcu_func.sdc`` count from the mean clock arrival at the block's
registers. Every input is driven by ``BUFx2_ASAP7_75t_R``, every output carries 10 fF, and every
minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``vis_*``
     - ``clk``
     - 400 ps
     - 400 ps
   * - ``cor_*``
     - ``clk``
     - 500 ps
     - 500 ps
   * - ``jm_*``
     - ``clk``
     - 450 ps
     - 450 ps
   * - ``rst_n``, ``scan_en``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 500 ps
     - 500 ps
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``, ``s_axi_aresetn``
     - ``clk_axi``
     - 1.1 ns
     - 1.0 ns
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``clk_axi``
     - 500 ps
     - 500 ps

The chip times its side against the timing model, which turns these budgets into setup, hold and
clock-to-output figures at each pin and corner.

Views
-----

``make views`` writes the hand-off views from the final routed database into ``build/jcu/views/``.
None of them is committed.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Corner
   * - ``jcu.gds``
     - Layout as sign-off checks it, with the kit's cell layouts merged. The kit has no layout of
       ``fakeram_256x128``, so the four SRAMs are empty cells that the chip's SRAM layout replaces
     - 
   * - ``jcu.lef``
     - Abstract with size, signal pins, supply pins on M8 and M9, and obstructions
     - 
   * - ``jcu_slow.lib``, ``jcu_typical.lib``, ``jcu_fast.lib``
     - Timing models of ``func``, with VDD and VSS as supply pins
     - SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C
   * - ``jcu_pwr.v``
     - Netlist as laid out, with taps, fill and decaps and their supply connections
     - 
   * - ``jcu.v``
     - Netlist without the physical cells, for simulation and equivalence
     - 
   * - ``jcu_slow.spef``, ``jcu_typical.spef``, ``jcu_fast.spef``
     - Parasitics of the final layout. ASAP7 has one set of extraction rules, so the three are
       equal
     - 
   * - ``jcu.sdc``, ``jcu_shift.sdc``
     - Constraints of ``func`` and ``shift``
     - 

Each timing model is written in an OpenROAD session with its corner alone, because with several
corners loaded the fast model takes the slow clock-to-output. The models are written from the
functional constraints without ``set_driving_cell`` and ``set_load``. ``write_timing_model`` would
count the driving cell into every arc, and the 10 fF output load into every clock-to-output arc on
top of the load that the chip gives the pin. It ignores ``set_timing_derate``, so every arc holds
the nominal delay of its corner, and the chip derates the model's delay arcs as it derates its own
cells. The timing of paths inside the SRAMs rests on the kit's typical-only view of
``fakeram_256x128`` with a 10% derate, so figures that cross an SRAM are estimates.

The written constraints read without the SDC procedures of ``signoff`` that the committed SDC
sources. Each port budget names the clock pin of the register nearest the mean arrival at both SS and FF as its
``-reference_pin``. Sign-off picks that register at each corner alone, and in a check at SS the two
choices moved the worst setup and hold slack by 0.15 ps at most. Times are in ps and capacitances in
fF.

``scripts/check_views.tcl`` reads the abstract, the three timing models and both netlists, and
fails unless they name the same ports with the same directions and widths, and the supply pins lie
on M8 and M9. It then places the model under a test top and times every arc once from or to its
port at each corner, and lists the setup, hold and clock-to-output of every port in
``port_timing.txt`` of its work folder. ``make signoff`` runs it as the project check ``views``.
``tests/views/run`` shows it failing on a LEF and on a Liberty with a port taken out, on small cases
in CI and on copies of the real views where a build has them.

Flat timing
-----------

For flat timing of the chip, the block is read as ``jcu.v`` with ``jcu_<corner>.spef`` under its
instance path (``read_spef -path``). OpenSTA 3.1.0 then keeps the parasitics of the block's port
nets on the net inside the instance, but times each port net from the top's net that holds its
driver, which has none. The port nets must therefore be written again as top nets, as
``scripts/flat_boundary.py`` does for the flat check below, or 521 port drivers go without the
block's share of their wire (run 012's views). The block's SPEF names its flat instances with a
bare ``/``, which must be escaped under the top.

``scripts/flat_timing.sh`` times a test top that holds one copy of ``jcu``, with a top-level flop
on every port bit and both clocks through the top's own buffers, once flat and once with the
timing model in place of the block, at SS and FF. ``clk_axi`` reaches the block 20 ps after
``clk`` and again 20 ps before it, the difference that the block allows. ``make signoff`` runs it
as the project check ``flat_timing``, which fails when a net inside the block has no parasitics,
when the block's own setup or hold slack is negative flat, or when the model reads a port path
more kindly than the margins below.

.. list-table::
   :header-rows: 1

   * - Figure (run 014)
     - Flat
     - Block alone
   * - Worst setup inside the block, SS
     - +13.07 ps
     - +13.07 ps
   * - Worst hold inside the block, FF
     - +0.55 ps
     - +7.67 ps

The block alone is timed with its own constraints, whose ports are driven by ``BUFx2_ASAP7_75t_R``;
flat, its clock and data ports see the top's own drivers. Timed against the model, the port paths
read differently from flat:

.. list-table::
   :header-rows: 1

   * - Check (run 014)
     - Model kinder than flat, worst
     - Model harsher than flat, worst
     - Margin for the chip
   * - Setup at SS
     - 39.1 ps (``s_axi_wvalid``)
     - 16.8 ps (``s_axi_wdata[3]``)
     - 40 ps
   * - Hold at FF
     - 17.1 ps (``s_axi_araddr[3]``)
     - none (−3.5 ps at ``s_axi_rdata[30]``)
     - 20 ps

The model's input setup and hold values are check values, which a cell delay derate does not reach,
while flat timing derates the block's data and clock paths behind each input. Each output has one
clock-to-output arc, from the latest path, which a hold check also uses. The chip must therefore
time the block's ports with these margins on top of the model's figures, or time them flat. The
check fails when the model goes beyond the margins. ``tests/flat/bad_inputs`` shows it failing on a
SPEF read without its instance path and on views whose model still counted the output load.

Reference model
---------------

``model/jcu_model_pkg.sv`` is the bit-exact reference model of the arithmetic, a SystemVerilog
package that Icarus Verilog and Verilator both compile. ``model_inverse`` takes a raw Jones matrix
word and ``THRESHOLD`` and returns the stored inverse word and its singular flag, and
``model_correct`` takes a visibility word and the two inverse words and returns the corrected word
with its saturated and zeroed flags. The words are packed as at the ports, and a Jones word holds
the two beats of ``jm_data``, the first in the low half. Every internal width, rounding point and
saturation point is given in the specification (sections Number formats, Narrowing, Correction
arithmetic and Determinant-reciprocal unit), and the model follows it step by step. The search that
set the widths is in ``doc/wordlength.rst``.

``tests/model/run`` compiles the model with a self-test in both simulators, checks worked cases
exactly and random matrices against double precision, and ends with a line of passed and failed
checks. The top-level testbench compares every output of the RTL and the netlists with the model.

Open items
----------

The block's hold slack at FF is +7.7 ps in sign-off in both modes (run 014). The sign-off tool's
closing notes (section "asap7, at 20,000 cells and more") report hold inside a block 4 to 6 ps
worse in flat chip timing than alone, so the ECO stage repairs hold to 8 ps on the extracted block.
The flat check of run 014 reads the block's internal hold at FF as +0.55 ps flat against +7.67 ps
alone, for one copy under a test top with ``clk_axi`` 20 ps late. The path runs from an event
counter, whose clock is now gated, to the AXI4-Lite read data register, and its 7.1 ps loss is more
than the margin allows for. It was not investigated further. Hold at the chip's level should still be checked flat, since the
model reads the port paths up to the margins above more kindly. The review of the clock plan lists
the tree's remaining minor findings (``doc/design_review.rst``, fourth review).
