# jcu: direction-dependent Jones correction unit

`jcu` removes direction-dependent station gains from the visibilities of a radio-telescope
correlator. For every 2x2 visibility matrix V of baseline (i, j) and for each of up to eight
directions d it forms inv(J_i,d) · V · inv(J_j,d)^H, one corrected matrix every 4 cycles. The
station Jones matrices arrive raw from the calibration solver and are inverted on chip into four
256x128 SRAM tables, an active and a shadow set. The block is a flat ASAP7 hard macro closed at
1.0 GHz at SS (0.63 V, 100 C), and the correlator chip carries 16 copies.

![Routed jcu from run 016: the four SRAMs as columns across the core, the determinant-reciprocal unit in the channel between the two pairs, the Jones and AXI4-Lite pins on the north edge between the pairs, visibilities in on the west edge and corrected matrices out on the east edge, M8 and M9 supply straps over the whole block](doc/images/jcu_routed.png)

**Status: signed off, release 2.4.** `make signoff` on a clean clone of the release commit gives
`SIGNOFF PASS` in `func` and `shift` (run 016, `runs/016-compute-reset-refusal.rst`), at the frozen
outline of 207.414 x 130.410 um (27,048.9 um2) with T in Q5.17, with 39.2 mW on the workload
against a goal of 40 mW, and every project check passes. The timing models carry the block's own
derates in their setup and hold values, give the earliest clock-to-output in a twin for min
analysis and state the transitions and loads they hold for, so the chip times every port against
them with 5 ps of margin, which the flat check enforces in setup and hold at SS and FF. Each SRAM,
each entry of the correction array's operand lines and each event counter is clocked only when it
is used. The SRAM has only a typical timing view, so the slack on its paths and the power are
estimates. The ECO stage repairs hold to 8 ps on the routed, extracted block and routes its
changes without rerouting the rest. The models' convention, the clock contract and the flat timing
are given in `doc/integration.rst`. The limits of the tests are listed in `runs/README.rst`.

## Targets

Figures come from run 016, one `make signoff` on a clean clone of commit 9b7f8f6 at the
Makefile's 8 threads, unless the row names another run. The SRAM has only a typical timing view,
so slack on paths through it, and the power, are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 250 M matrices/s | 250.0 | 016, bench `workload` |
| Latency, input to first direction (item 4) | at most 20 cycles, constant | 18 on every output, every direction count, both table parities, with table updates and swaps in traffic | 016, bench `workload`, `dircount`, `swap` |
| Setup at SS, routed, extracted | 0 ps | +0.5 ps | 016 |
| Hold at FF, routed, extracted | 0 ps (6 ps for the chip's flat timing) | +6.3 ps in `func` and `shift` | 016 |
| Signal transition at SS | at most 320 ps | 302.7 ps, no pin over | 016 |
| Clock port skew | within 50 ps of the mean | 19.0 ps | 016 |
| Clock slew at TT | at most 60 ps | 39.9 ps | 016 |
| Insertion delay, `clk` against `clk_axi` | within 30 ps | 9.1 ps | 016 |
| Outline | 1.6:1, 54% starting utilization | 207.414 x 130.410 um, 55.4% (60.0% final) | 016 |
| Layers | signals M1 to M7, M8 and M9 power only | as required | 016 |
| SLVT share | at most 35% of cells | 28.3% | 016 |
| Array register fanout (item 7) | at most 24 sinks, clones equivalent | 24 sinks, every clone proved equivalent | 016 |
| Static IR drop | at most 3% per rail | VDD 1.68%, VSS 1.10% (estimate, 2 mW an SRAM) | 016 |
| Power, workload at 1 GHz | at most 40.0 mW | 39.2 mW (estimate, typical-only SRAM view; 8 mW of it is the limits' allowance for the SRAMs) | 016 |
| Size | about 50,000 placed cells (estimate) | 63,227 after synthesis, 67,214 placed with taps, fill aside | 016 |
| DRC, LVS | no marker beyond a stock block's | pass | 016 |
| Timing models against flat timing | at most 5 ps kinder, setup and hold at SS and FF | 4.84 ps worst (hold at SS, `cor_data[57]` at the models' limits) | 016 |
| Sign-off, `func` and `shift` | SIGNOFF PASS | SIGNOFF PASS, 29 passed | 016 |

The planned size was corrected from the first synthesis, as the specification explains.

## Release 2.4

Release 2.4 is commit 5ed45ff. Its layout comes from commit 9b7f8f6, the RTL change: one `make
signoff` in a clean clone of 9b7f8f6, from an empty build folder, at the thread counts that the
Makefile pins (8 in every stage), with the locked limits beside the clone, built run 016 in 3 hours
8 minutes. That run failed only sign-off's `record` check, which compared the new layout with the
figures recorded from run 014. Commit 5ed45ff adds `runs/signoff.csv` recorded from run 016's
build, with documents, run records and the layout picture, none of which the build reads. In the
same clone at 5ed45ff, `make signoff` found every stage up to date and ran the checks alone, and
`signoff run --release` ran on the same build:

```
make signoff:            SIGNOFF PASS jcu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
project checks:          11 passed, 0 failed
signoff run --release:   SIGNOFF PASS jcu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
```

The AXI4-Lite slave accepts no transfer at a `clk_axi` edge two or three `clk` edges after an edge
at which the compute reset acted (`doc/interface.rst`, section Resets). The margins are thinner
than release 2.3's: setup at SS +0.5 ps, hold at FF +6.3 ps, 24 sinks on the array's worst register
against a limit of 24, and the models 4.84 ps kinder than flat at worst against a bound of 5 ps
(`runs/016-compute-reset-refusal.rst`).

## Release 2.3

Release 2.3, superseded by 2.4, is commit 754d4a5. One `make signoff` in a clean clone of it, from an empty build
folder, at the thread counts that the Makefile pins (8 in every stage), with the locked limits
beside the clone, built run 015 in 3 hours 37 minutes, and `runs/signoff.csv` was already true of
it. The commits after 754d4a5 change only documents, run records, `tests/flat/bad_inputs` and
`scripts/flat_classes.py`, none of which the build reads. It gave:

```
make signoff:            SIGNOFF PASS jcu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
project checks:          11 passed, 0 failed
signoff run --release:   SIGNOFF PASS jcu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
```

The layout is run 014's. The models' port paths read within 5.0 ps of flat timing (worst 4.65 ps
kinder, 4.72 ps harsher), against 39.1 ps (setup) and 17.1 ps (hold) kinder in release 2.2, and
flat hold inside the block is +4.97 ps at FF under the clock contract (`runs/015-timing-models.rst`).

## Release 2.2

Release 2.2, superseded by 2.3, is commit 0cd55f0. Its flow is that of commit df3a99c, on which one `make
signoff` in a clean clone, at the thread counts that the Makefile pins (8 in every stage), built run
014 from an empty build folder. That first verdict failed only the `record` check, because
`runs/signoff.csv` still held run 013's power and wire length. The file was recorded again from the
build in commit 8a41857. The commits after df3a99c change only documents, run records, the layout
picture and `runs/signoff.csv`, none of which the build reads, so `make signoff` in the same clone
at 8a41857 found every stage up to date and judged the same build. It and `signoff run
signoff/jcu.toml --release`, with the locked limits beside the checkout, gave:

```
make signoff:            SIGNOFF PASS jcu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
signoff run --release:   SIGNOFF PASS jcu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
```

The power on the workload fell from 49.8 mW (run 013) to 39.2 mW. The four SRAMs' clock gates took
9.45 mW of it, and the gates of the operand lines and counters most of the rest
(`runs/014-power-recovery.rst`). The release bars admit no open item, and none is listed. What the
tests do not reach is listed under the open items of `runs/README.rst` and the limits of the
coverage in `doc/design_review.rst`.

## Release 2.1

Release 2.1, superseded by 2.2, is commit 63f7ce8. Its flow is that of commit 24dce98, on which
one `make signoff` in a clean clone, at the thread counts that the Makefile pins (8 in every stage), built run
013 from an empty build folder. The commits after 24dce98 change only documents, run records, the
layout picture and the tests that need a build, none of which the build reads. `signoff run signoff/jcu.toml --release` on that build, with the locked limits beside
the checkout, gave:

```
SIGNOFF PASS jcu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
```

Its power on the workload was 49.8 mW.

## Release 2.0

Release 2.0, superseded by 2.1, is commit 95b820f. Its layout, views and figures come from run 012,
whose stages ran on three commits (synthesis to the clock tree on c3c18bc at 4 threads, the route
on 2293876 and the rest on 126fd0d at 8 threads). `signoff run signoff/jcu.toml --release` on that
build gave `SIGNOFF PASS jcu: 29 passed`. Its timing models counted the 10 fF output load twice, and
its ECO stage could not route a change.

## Release 1.0

Release 1.0, superseded by 2.0, is commit 57261c5. Its flow is that of commit 8654c3a, and its layout,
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
| `make ci` | The test command: sign-off checks lock, design, bench, mutants and coverage, the unit and script tests, the flow through placement, the early sign-off and the floorplan and scan check (about 21 minutes in a dry run of 5ed45ff) |
| `make synth`, `floorplan`, `pdn`, `place` | The flow through placement, into `build/jcu/` |
| `make cts`, `route`, `finish`, `views` | Clock tree, routing, GDS and the hand-off views |
| `make eco` | The last hold and setup repair, on the routed database and its extraction, ahead of `finish` (part of `make signoff`). It stops unless the router ends with no violation and leaves the other nets' wires in place |
| `make signoff` | Rebuilds everything and runs `signoff` and the project's own checks (3 hours 8 minutes in run 016 at 8 threads with other work beside it at first, 3 hours 37 minutes in run 015; 27 GB in detailed routing) |
| `make picture` | The layout picture above, from the final database |
| `tests/eco/planted_short [BUILD]` | The ECO stage on a copy of a routed build with a short planted on M3 must stop (about 22 minutes at 4 threads, not in CI) |
| `tests/flat/bad_inputs VIEWS [VIEWS]` | The flat-timing check on a build's views, on the same views with the SPEF read without its instance path, with `write_timing_model`'s own models from the build's objects folder, with run 014's test top that pairs the clocks' arrivals side by side, and on views with a model known to be too kind (about 16 minutes, not in CI) |

A stage runs again only when the content of its inputs changes.

## Hand-off

`make views` writes the views for the chip into `build/jcu/views/`: the GDS with the SRAM and cell
layouts merged, the LEF abstract, Liberty models at SS, TT and FF with a twin of each for min
analysis, the netlist with and without supply pins and physical cells, SPEF for each corner, and
the SDC of `func` and `shift`. The models' setup and hold values carry the block's own derates and
their delay arcs are nominal, for the chip to derate as its own cells (`flow/model_arcs.tcl`).
`scripts/check_views.tcl` holds their ports against each other, and `scripts/flat_timing.sh` times
the block flat under two test tops against its models, at SS and FF, in setup and hold, and fails
when a model reads a port more than 5 ps more kindly than flat. The integration notes
(`doc/integration.rst`) give the placement of the copies, pins, supply and bump plan, clocks and
the clock contract, resets, scan chains, port budgets, the models' convention and limits, flat
timing with the 5 ps margin for timing against the models, and the open items. The reference model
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
| `signoff/` | Sign-off configuration and locked limits |
| `runs/` | Run table and records |
