# jcu: direction-dependent Jones correction unit

`jcu` removes direction-dependent station gains from the visibilities of a radio-telescope
correlator. For every 2x2 visibility matrix V of baseline (i, j) and for each of up to eight
directions d it forms inv(J_i,d) · V · inv(J_j,d)^H, one corrected matrix every 4 cycles. The
station Jones matrices arrive raw from the calibration solver and are inverted on chip into four
256x128 SRAM tables, an active and a shadow set. The block is a flat ASAP7 hard macro closed at
1.0 GHz at SS (0.63 V, 100 C), and the correlator chip carries 16 copies.

![Placed jcu at commit 524d92b, cells coloured by unit: the four SRAMs in two facing pairs at the north edge, the correction array in the center and the band under them, the determinant-reciprocal unit between the pairs, the output buffer on the east edge](doc/images/jcu_placed.png)

**Status: not signed off.** The first full pass from a clean checkout to GDS ran `signoff` in both
modes (run 004 at commit 02068be): DRC, LVS, equivalence, gate simulation, crossings, coverage,
mutants, power and electrical pass, and the misses are hold at FF, clock port skew and clock slew,
all from the skew of the routed clock tree's gated branches. Each miss stands in `signoff/pending`
with its figure.

The RTL is frozen from commit bb21387. From there an RTL change needs a reason from a report, a
review or a failing test. The outline is fixed at 207.414 x 130.410 um (27,048.9 um2), derived in
the specification.

## Targets

Figures come from run 004 (`make signoff` on a clean clone of 02068be) unless the row names another
run. The SRAM has only a typical timing view, so slack on paths through it is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 250 M matrices/s | 250.0 | 004, bench `workload` |
| Latency, input to first direction | at most 20 cycles, constant | 18 on every output | 004, bench `dircount`, `workload` |
| Setup at SS, routed, extracted | 0 ps | +14.0 ps | 004 |
| Hold at FF, routed, extracted | 0 ps | −39.7 ps (16 endpoints) | 004 |
| Clock port skew at SS | within 50 ps of the mean | 98 ps (6 of 517 port registers) | 004 |
| Clock slew at TT | at most 60 ps | 262.9 ps (28 pins) | 004 |
| Insertion delay, `clk` against `clk_axi` | within 30 ps | 36.6 ps | 004 |
| Outline | 1.6:1, 54% starting utilization | 207.414 x 130.410 um, 53.9% | 004 |
| SLVT share | at most 35% of cells | 26.5% | 004 |
| Array register fanout | at most 24 sinks, clones equivalent | 20, 548 copies proved | 004 |
| Static IR drop | at most 3% per rail | VDD 4.00%, VSS 3.30%, with one feed point a bump moved onto the straps (estimate, 2 mW an SRAM) | 004 |
| Power, workload at 1 GHz | | 48.5 mW (estimate, typical-only SRAM view) | 004 |
| Size | about 50,000 placed cells (estimate) | 66,090 after synthesis (60,610 without unread buffers) | 004 |
| DRC, LVS | no marker beyond a stock block's | pass | 004 |
| Sign-off, `func` and `shift` | SIGNOFF PASS | SIGNOFF FAIL, misses in `signoff/pending` | 004 |

The planned size was corrected from the first synthesis, as the specification explains.

## Using it

The tools are those installed on the ASAP7 flow machine: OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, and the sign-off command
`signoff`, which judges the block and is configured in `signoff/jcu.toml`.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off checks lock, design, bench, mutants and coverage, the unit and script tests, the flow through placement, the early sign-off and the floorplan and scan check (about 17 minutes) |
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
