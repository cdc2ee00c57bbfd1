Run 001: first synthesis and trial placement
============================================

The first synthesis of the complete RTL (commit bfbc4d8, before the Icarus part-select edit),
with the flow of ``flow/`` through placement at 8 threads, SS corner, ideal clocks.

Synthesis came out at 66,151 cells and 8,921 um\ :sup:`2`, against the 35,000 cells of the plan:

::

    unit          cells   flops   area_um2
    array         40875    3105     5237.0
    detinv        14530    1222     1811.7
    out_buffer     4909    2557     1057.0
    tables         2280     712      324.0
    crossbar       1395     441      194.2
    regs           1216     203      159.4
    total         66151    8536     8921.1

The array's sixteen real multipliers are written as hand-built carry-save trees, which ABC maps
for delay into many small cells, about 2,300 a multiplier. The determinant-reciprocal unit's four
multipliers come to about 7,700 cells. Later reports leave out 5,480 buffers that Yosys put on
unread constant outputs of the array, which the floorplan stage deletes, so the same RTL counts
60,610 cells (run 003). ``NUM_CMUL`` stays 4, and the specification's planned size was corrected
instead (design review DR-7).

The floorplan by the outline rule gave a die of 210.0 by 132.0 um at 53.9% starting utilization.
After scan replacement, stitching and repair, 66,810 standard cells were placed, with a worst
setup slack of −3.1 ps on ``clk`` and +516.1 ps on ``clk_axi``:

::

    Startpoint: detinv/g_multiplier[3].operand_x[4]$_DFF_P_
    Endpoint: detinv/product[3][34]$_DFF_P_
    ...
                                    -3.08   slack (VIOLATED)

The worst path is one cycle of an 18-bit multiplier in the determinant-reciprocal unit, and it
was lost in legalization after repair. Placement repair now aims 10 ps beyond zero (run 003).
The placement estimate showed no routing overflow.
