# jcu: direction-dependent Jones correction unit

`jcu` removes direction-dependent station gains from the visibilities of a radio-telescope
correlator. For every 2x2 visibility matrix V of baseline (i, j) and for each of up to eight
directions d it forms inv(J_i,d) · V · inv(J_j,d)^H, one corrected matrix every 4 cycles. The
station Jones matrices arrive raw from the calibration solver and are inverted on chip into four
256x128 SRAM tables, an active and a shadow set. The block is a flat ASAP7 hard macro closed at
1.0 GHz at SS (0.63 V, 100 C), and the correlator chip carries 16 copies.

![Routed jcu from run 012: the four SRAMs as columns across the core, the determinant-reciprocal unit in the channel between the two pairs, the Jones and AXI4-Lite pins on the north edge between the pairs, visibilities in on the west edge and corrected matrices out on the east edge, M8 and M9 supply straps over the whole block](doc/images/jcu_routed.png)

**Status: signed off.** `make signoff` from a clean checkout gives `SIGNOFF PASS` in `func` and
`shift` (run 012, `runs/012-slew-margin-and-sram-hold.rst`), at the frozen outline of 207.414 x
130.410 um (27,048.9 um2) with T in Q5.17, and every project check passes. Nothing is listed in
`signoff/pending`. The SRAM has only a typical timing view, so the slack on its paths and the power
are estimates. The hold slack at FF (+5.5 ps) is what the chip's flat timing has to allow for (R4-3
in `doc/design_review.rst`), and the limits of the tests are listed in `runs/README.rst`. The ECO
stage had nothing to repair in run 012; when it has work, its route on the routed database still
stops on DRT-1231 at pins that it did not touch, or ends with violations that the stage does not
catch (a forced trial in run 012), which stays open.

## Targets

Figures come from run 012 (`make signoff` in a clean clone: synthesis to clock tree on commit
c3c18bc, route to sign-off on 2293876 and 126fd0d) unless the row names another run. The SRAM has
only a typical timing view, so slack on paths through it, and the power, are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 250 M matrices/s | 250.0 | 012, bench `workload` |
| Latency, input to first direction (item 4) | at most 20 cycles, constant | 18 on every output, every direction count, both table parities, with table updates and swaps in traffic | 012, bench `workload`, `dircount`, `swap` |
| Setup at SS, routed, extracted | 0 ps | +8.7 ps | 012 |
| Hold at FF, routed, extracted | 0 ps | +5.5 ps | 012 |
| Signal transition at SS | at most 320 ps | 272.9 ps, no pin over | 012 |
| Clock port skew | within 50 ps of the mean | 23.5 ps | 012 |
| Clock slew at TT | at most 60 ps | 41.2 ps | 012 |
| Insertion delay, `clk` against `clk_axi` | within 30 ps | 0.1 ps | 012 |
| Outline | 1.6:1, 54% starting utilization | 207.414 x 130.410 um, 55.3% (59.8% final) | 012 |
| Layers | signals M1 to M7, M8 and M9 power only | as required | 012 |
| SLVT share | at most 35% of cells | 28.1% | 012 |
| Array register fanout (item 7) | at most 24 sinks, clones equivalent | 21 sinks, every clone proved equivalent | 012 |
| Static IR drop | at most 3% per rail | VDD 1.82%, VSS 1.17% (estimate, 2 mW an SRAM) | 012 |
| Power, workload at 1 GHz | | 49.8 mW (estimate, typical-only SRAM view) | 012 |
| Size | about 50,000 placed cells (estimate) | 62,954 after synthesis, 66,771 placed with taps, fill aside | 012 |
| DRC, LVS | no marker beyond a stock block's | pass | 012 |
| Sign-off, `func` and `shift` | SIGNOFF PASS | SIGNOFF PASS, 28 passed | 012 |

The planned size was corrected from the first synthesis, as the specification explains.

## Release 2.0

Release 2.0 is the commit tagged `v2.0`. Its flow is that of commit 126fd0d, and its layout, views
and figures come from run 012. `signoff run signoff/jcu.toml --release` on that build, with the
locked limits beside the checkout, gave:

```
SIGNOFF PASS jcu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
```

The release bars admit no open item, and none is listed. What the tests do not reach is listed
under the open items of `runs/README.rst` and the limits of the coverage in
`doc/design_review.rst`.

## Release 1.0

Release 1.0, superseded by 2.0, is the commit tagged `v1.0`. Its flow is that of commit 8654c3a, and its layout,
views and figures come from run 007. `signoff run signoff/jcu.toml --release` on that build, with
the testbench of this release, gave:

```
SIGNOFF FAIL jcu (not signed off): 27 passed; failed: ir, slack; not applicable: frozen, antenna, rebuilt, levels, faults
```

The release bars admit no open item, so the two listed misses fail it:

| Miss | Best figure | Cause and next step |
|---|---|---|
| Hold at FF, `func` and `shift` | −2.3 ps at 5 endpoints, −6.4 ps in all (run 007) | clk to clk_axi paths into the AXI4-Lite read data register, repaired on global-route wires that read the clk tree 40 ps late. An ECO round on the extracted block (run 008) needs a route that does not stop on pin access. |
| Static drop on VDD | 3.36% against 3% (VSS 1.54%, run 007) | The south-west corner is farthest from the 8 VDD pads. Wider or denser M8 and M9 straps, from the power grid stage on. |

Every other sign-off check passes in both modes, the recorded figures among them, and so does
every project check. The block is handed over with these two misses, as the integration notes
state.

## Using it

The tools are those installed on the ASAP7 flow machine: OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, and the sign-off command
`signoff`, which judges the block and is configured in `signoff/jcu.toml`. The project needs
`signoff` and does not replace any of its checks.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off checks lock, design, bench, mutants and coverage, the unit and script tests, the flow through placement, the early sign-off and the floorplan and scan check (about 17 minutes) |
| `make synth`, `floorplan`, `pdn`, `place` | The flow through placement, into `build/jcu/` |
| `make cts`, `route`, `finish`, `views` | Clock tree, routing, GDS and the hand-off views |
| `make eco` | The last hold and setup repair, on the routed database and its extraction, ahead of `finish` (part of `make signoff`) |
| `make signoff` | Rebuilds everything and runs `signoff` and the project's own checks (about 2 hours 20 minutes in run 012, 4 threads to the tree and 8 after, 25 GB in detailed routing) |
| `make picture` | The layout picture above, from the final database |

A stage runs again only when the content of its inputs changes.

## Hand-off

`make views` writes the views for the chip into `build/jcu/views/`: the GDS with the SRAM and cell
layouts merged, the LEF abstract, Liberty models at SS, TT and FF, the netlist with and without
supply pins and physical cells, SPEF for each corner, and the SDC of `func` and `shift`.
`scripts/check_views.tcl` holds their ports against each other. The integration notes
(`doc/integration.rst`) give the placement of the copies, pins, supply and bump plan, clocks,
resets, scan chains, port budgets and the open items. The reference model
(`model/jcu_model_pkg.sv`) and the format table of the specification are the arithmetic reference.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, integration notes, design review, wordlength search |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | Bit-exact reference model, SRAM behavioural model, wordlength search |
| `tb/` | Top-level testbench |
| `tests/` | Unit tests, model test, script tests, and the cases they use |
| `constraints/` | SDC for `func`, `shift` and the flow |
| `flow/` | ORFS synthesis settings and the Tcl stages from floorplan to GDS and the ECO |
| `scripts/` | The project's own checks of targets that `signoff` does not measure |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `runs/` | Run table and records |
