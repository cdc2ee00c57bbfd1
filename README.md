# jcu: direction-dependent Jones correction unit

`jcu` removes direction-dependent station gains from the visibilities of a radio-telescope
correlator. For every 2x2 visibility matrix V of baseline (i, j) and for each of up to eight
directions d it forms inv(J_i,d) · V · inv(J_j,d)^H, one corrected matrix every 4 cycles. The
station Jones matrices arrive raw from the calibration solver and are inverted on chip into four
256x128 SRAM tables, an active and a shadow set. The block is a flat ASAP7 hard macro closed at
1.0 GHz at SS (0.63 V, 100 C), and the correlator chip carries 16 copies.

![Placed jcu, cells coloured by unit: the four SRAMs in two facing pairs at the north edge, the correction array in the center and the band under them, the determinant-reciprocal unit between the pairs, the output buffer on the east edge](doc/images/jcu_placed.png)

**Status: not signed off.** The trial netlist is placed on the designed floorplan at 1.0 GHz with
positive setup slack. The first full pass to GDS and sign-off is in progress, and every known miss
is listed in `signoff/pending`.

## Targets

Figures come from commit 524d92b and its runs in `runs/`, unless the row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 250 M matrices/s | 250.0 | bench `workload` |
| Latency, input to first direction | at most 20 cycles, constant | 18 for every output | bench `dircount`, `workload` |
| Setup at SS, `clk` / `clk_axi`, placed, ideal clocks | 0 ps | +7.5 / +585.1 ps | 003 |
| Setup at SS, after the clock tree | 0 ps | −0.2 ps | 002 |
| Hold at FF, after the clock tree | 0 ps | +5.8 ps | 002 |
| Insertion delay, `clk` against `clk_axi` | within 30 ps | 7.4 ps | 002 |
| Outline | 1.6:1, 54% starting utilization | 207.414 x 130.410 um, 53.9% | 003 |
| SLVT share | at most 35% of cells | 28.7% placed | 003 |
| Array register fanout | at most 24 sinks | 21 placed, 27 after the tree (fixed in the flow SDC, not yet measured again) | 002 |
| Static IR drop | at most 3% per rail | not measured yet | |
| Size | about 50,000 placed cells (estimate) | 60,486 placed, 60,610 after synthesis | 003 |
| Sign-off, `func` and `shift` | SIGNOFF PASS | not run yet | |

The planned size was corrected from the first synthesis, as the specification explains.

## Using it

The tools are those installed on the ASAP7 flow machine: OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, and the sign-off command
`signoff`, which judges the block and is configured in `signoff/jcu.toml`.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off checks lock, design, bench and mutants, the unit and script tests, the flow through placement, the early sign-off and the floorplan and scan check (about 17 minutes) |
| `make synth`, `floorplan`, `pdn`, `place` | The flow through placement, into `build/jcu/` |
| `make cts`, `route`, `finish`, `views` | Clock tree, routing, GDS and the hand-off views |
| `make signoff` | Rebuilds everything and runs `signoff` and the project's own checks |

A stage runs again only when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, design review, wordlength search |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | Bit-exact reference model, SRAM behavioural model, wordlength search |
| `tb/` | Top-level testbench |
| `tests/` | Unit tests, model test, script tests, and the cases they use |
| `constraints/` | SDC for `func`, `shift` and the flow |
| `flow/` | ORFS synthesis settings and the Tcl stages from floorplan to GDS |
| `scripts/` | The project's own checks of targets that `signoff` does not measure |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `runs/` | Run table and records |
