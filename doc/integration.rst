Integration notes
=================

``jcu`` is a flat ASAP7 hard macro of 207.414 by 130.410 um, closed at 1.0 GHz at SS (0.63 V,
100 C), and the correlator chip carries 16 copies of it. Visibilities enter on the west edge and
corrected matrices leave on the east edge, so that the chip's dataflow runs straight through each
copy. The Jones stream and the AXI4-Lite slave are on the north edge, and the clock, the compute
reset and the scan ports on the south edge. The ports and registers are specified in the interface
specification (``doc/interface.rst``).

The block is signed off in ``func`` and ``shift`` (release 2.4, run 016), and the views are built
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
to every copy within that difference, in these terms (the clock contract): at the block's two clock
pins, after the chip's own derate and common-path credit, the latest arrival of either clock less
the earliest arrival of the other is at most 20 ps. A hold check from ``clk`` into ``clk_axi``
pairs the earliest ``clk`` with the latest ``clk_axi``, so the early and late spread of the chip's
own buffers counts into the 20 ps. The flat check below holds exactly this contract. The two trees inside the block are balanced to within 30 ps of
each other (9.1 ps at SS in run 016). In scan shift both ports run at 100 MHz, and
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
     - 569 or 570 flops, balanced to one flop
   * - 15
     - ``s_axi_aclk``
     - 95 flops

Shift runs at 100 MHz with ``scan_en`` at 1, and every scan port has 4 ns of input and output delay
in ``shift``. In functional mode ``scan_en`` must be held at 0, and ``scan_out`` then follows the
last flop of each chain. The ASAP7 scan flop has only an inverted output, so a chain inverts the
data an odd or even number of times depending on its length. The chain order is in
``reports/scan_chains.txt`` of the build. After a scan session the state of the block is undefined,
as after power-up, so both resets and a full reload must follow it.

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
     - Timing models of ``func``, with VDD and VSS as supply pins, for max (late) analysis: the
       latest clock-to-output delays
     - SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C
   * - ``jcu_slow_min.lib``, ``jcu_typical_min.lib``, ``jcu_fast_min.lib``
     - The same models for min (early) analysis: the earliest clock-to-output delays, the same
       setup and hold values
     - as above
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
corners loaded the fast model takes the slow clock-to-output. ``write_timing_model`` writes the
model's pins from the functional constraints without ``set_driving_cell`` and ``set_load``, and
``flow/model_arcs.tcl`` then replaces every data pin's timing from the block's own timing in the
same session, since ``write_timing_model`` ignores ``set_timing_derate``, gives each output one
clock-to-output arc from the latest path, and loses most of the wire between an output's driver
and its pin. Times are in ps, capacitances in fF. The chip reads each corner's pair with
``read_liberty -max jcu_<corner>.lib`` and ``read_liberty -min jcu_<corner>_min.lib``; one Liberty
cell holds one value per arc, and OpenSTA 3.1.0 uses the first of two arcs between the same pins
for both analyses.

The models follow this convention, which the chip must keep:

- **Setup and hold values carry the block's own derates.** Each input's setup value is the
  block's timing with its data paths late (1.05) and its clock paths early (0.95), its hold value
  the reverse, the SRAM at 1.10 and 0.90, with the cells' own setup and hold times and no clock
  uncertainty. The chip adds its own uncertainty and must not apply ``set_timing_derate
  -cell_check`` to the block, since the values are derated already.
- **Delay arcs are nominal.** Clock-to-output arcs, and the clock tree path arcs, hold the nominal
  delays of their corner. The chip derates them with ``set_timing_derate -cell_delay`` at 0.95
  early and 1.05 late, as it derates its own cells.
- **Tables and limits.** Setup and hold are tables of the transition at the clock pin (5, 20 and
  40 ps) and at the input (5, 20 and 80 ps); clock-to-output delays are tables of the transition
  at the clock pin and of the output net's total capacitance, which holds the pin's own
  capacitance (its wire inside the block) and 1.44 to 92.16 fF outside. The models hold for the
  limits they state: ``max_transition`` 80 ps on every data input and 40 ps on both clock pins,
  and ``max_capacitance`` of the pin's own capacitance and 20 fF on every output. The port budgets'
  own conditions (a ``BUFx2_ASAP7_75t_R`` on each input, 10 fF on each output) lie inside them.
- **The clock contract** of the section Clocks.

Under these conditions the chip times every port against the models with a margin of 5 ps in
setup and hold at every corner, the bound that the flat check below enforces. The clock pins'
capacitance is lumped in the model, as a total, while the chip's delay calculator sees the
block's clock wire flat; at SS this made the model's ``clk`` arrive about 3.5 ps later behind the
test top's driver, and it is part of the figures below. The timing of paths inside the SRAMs rests
on the kit's typical-only view of ``fakeram_256x128`` with a 10% derate, so figures that cross an
SRAM are estimates.

The written constraints read without the SDC procedures of ``signoff`` that the committed SDC
sources. Each port budget names the clock pin of the register nearest the mean arrival at both SS and FF as its
``-reference_pin``. Sign-off picks that register at each corner alone, and in a check at SS the two
choices moved the worst setup and hold slack by 0.15 ps at most. Times are in ps and capacitances in
fF.

``scripts/check_views.tcl`` reads the abstract, the six timing models and both netlists, and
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

``scripts/flat_timing.sh`` times the block under two test tops, each once flat and once with the
timing models in place of the block, at SS and FF, and compares setup and hold at both corners.
The first top puts a top-level flop on every port bit; the second drives every input from a top
port at the models' ``max_transition`` (80 ps) and loads every output with their
``max_capacitance`` (20 fF outside the pin). Both run both clocks through the top's own buffers
and hold the clock contract exactly, once with ``clk_axi`` late (its latest arrival 20 ps after
``clk``'s earliest) and once early (its earliest 20 ps before ``clk``'s latest). A port path on
one clock reads the same at both, since its top flop and the block's clock pin move together; the
two offsets matter for the paths between the clocks, inside the block and through the ``s_axi_*``
and ``scan_*[15]`` ports. Each port's slack
is that of the worst path from or to it, from ``find_timing_paths``: OpenSTA 3.1.0's slack
property of a pin can differ from the worst path through it. ``make signoff`` runs it as the
project check ``flat_timing``, which fails when a net inside the block has no parasitics, when a
model does not state its limits, when the block's own setup slack is negative flat or its hold
slack is under 2 ps flat, or when a model reads any port path more than 5.0 ps more kindly than
flat.

.. list-table::
   :header-rows: 1

   * - Figure (run 016)
     - Flat, worse of ``clk_axi`` late and early
     - Block alone
   * - Worst setup inside the block, SS
     - +0.54 ps
     - +0.54 ps
   * - Worst hold inside the block, FF
     - +6.33 ps
     - +6.33 ps
   * - Hold from ``regs/counter[3]`` into the read data register, FF
     - +11.66 ps
     - +23.21 ps

The block alone is timed with its own constraints, which drive both clock ports from
``BUFx2_ASAP7_75t_R``. The ``clk`` port carries 14.2 fF and ``s_axi_aclk`` 2.7 fF, so alone
``clk`` reaches its pin 21 ps after ``clk_axi`` at FF, on top of the 20 ps that the constraints
allow between the two as uncertainty. That favours hold from ``clk`` into ``clk_axi`` by the same
amount, and the counter-to-read-data path reads +23.21 ps alone against +11.66 ps under the clock
contract. The ECO's hold target of 8 ps on the block less the 6 ps allowed for flat timing leaves
2 ps, which the check enforces. In run 016 the worst hold inside the block lies within ``clk``,
from the crossbar into the array, and reads +6.33 ps both flat and alone.

Timed against the models, the port paths read as follows (run 016, worst over all ports; the run
record lists them by port class):

.. list-table::
   :header-rows: 1

   * - Check
     - Top
     - Model kinder than flat, worst
     - Model harsher than flat, worst
   * - Setup at SS
     - flops
     - 4.27 ps (``vis_valid``)
     - 4.30 ps (``cor_data[33]``)
   * - Setup at SS
     - limits
     - 4.00 ps (``vis_valid``)
     - 4.96 ps (``cor_data[57]``)
   * - Hold at SS
     - flops
     - 4.29 ps (``cor_data[33]``)
     - 3.51 ps (``cor_ready``)
   * - Hold at SS
     - limits
     - 4.84 ps (``cor_data[57]``)
     - 4.12 ps (``jm_data[0]``)
   * - Setup at FF
     - flops
     - 2.28 ps (``scan_in[8]``)
     - 2.64 ps (``jm_ready``)
   * - Setup at FF
     - limits
     - 2.49 ps (``scan_in[8]``)
     - 2.94 ps (``cor_data[57]``)
   * - Hold at FF
     - flops
     - 2.51 ps (``vis_ready``)
     - 2.27 ps (``cor_ready``)
   * - Hold at FF
     - limits
     - 2.88 ps (``cor_data[57]``)
     - 2.63 ps (``scan_in[7]``)

The chip therefore times every port against the models with a margin of 5 ps, in setup and hold at
every corner, under the conditions of the section Views and the clock contract. The remaining
difference comes from the lumped capacitance of the model's pins, the interpolation between the
tables' points, and the top's drivers. ``tests/flat/bad_inputs`` shows the check failing on a SPEF
read without its instance path and on ``write_timing_model``'s own models, which the build keeps as
``objects/jcu_<corner>_nominal.lib``.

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

The block's hold slack at FF is +6.3 ps in sign-off in both modes (run 016), and its setup slack
at SS +0.5 ps. The sign-off tool's closing notes (section "asap7, at 20,000 cells and more") report
hold inside a block 4 to 6 ps worse in flat chip timing than alone, so the ECO stage repairs hold
to 8 ps on the extracted block. Under the clock contract the flat check reads the block's internal
hold at FF as +6.33 ps, the same as alone. The path from an event counter to the AXI4-Lite read
data register, from ``clk`` into ``clk_axi``, reads +11.66 ps flat and +23.21 ps alone because the
block's own constraints let ``clk`` reach its pin 21 ps after ``clk_axi`` (section Flat timing).
The block's constraints were left as signed off. The models' port figures lie within 5 ps of flat,
with 0.16 ps to spare at the worst (hold at SS, ``cor_data[57]`` at the models' limits). The review of the clock
plan lists the tree's remaining minor findings (``doc/design_review.rst``, fourth review).
