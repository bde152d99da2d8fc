# Sumbawa-DBE

Sumbawa-DBE is a sideband-separating VLBI subband back end for one coarse channel of a receiver's IF. It takes the I and Q streams at 75 MS/s, forms the upper and lower sidebands with a calibrated complex coefficient, rotates each by its own fringe NCO, resamples both to 64 MS/s in a 64-phase polyphase filter, requantizes to two bits against thresholds that magnitude histograms reset every millisecond, and hands packed words to the formatter over a credit interface. Control is AXI4-Lite. It is one flat sky130hd block with eight SRAM macros, and the station back-end chip places eight copies.

![Routed design](runs/routed.png)

The picture shows the routed layout of release 1.1, from the clean-checkout run of commit 1152f1c in `runs/signoff.rst` (met2 blue, met3 green, met4 red, the met5 straps grey, SRAM macros black inside their outlines). Bank 1 stands under bank 0 in column 1, the middle row is mirrored so that every pair of write ports faces the channel between the rows, and column 2 holds the resampler. `runs/routed_596360a.png` shows the run of 596360a, `runs/routed_602ecd0.png` the run of 602ecd0 and `runs/routed_9ea1d78.png` release 1.0.

## Status

**Release 1.1 is signed off and tagged `v1.1`** on commit 1d2a6fd, the record of its clean-checkout run. `make signoff THREADS=9 SIGNOFF_ARGS="--record -j 12"` ran once, without a break, in a fresh clone of commit 1152f1c beside the project's checkout and ended `SIGNOFF PASS sumbawa_dbe: 29 passed`. The record was committed on top, and the release run in the same build, `make signoff THREADS=9 SIGNOFF_ARGS="--release -j 12" SIGNOFF_OUT=build/signoff/release`, ended `SIGNOFF PASS sumbawa_dbe: 31 passed`, with every fault of the configuration caught. `make own-final` ended `own_final: 0 failed` in both. Every goal of release 1.1 is met: power 123.96 mW against 130 mW, routed wire 1,712,216 um, setup +0.400 ns and hold +0.067 ns. `runs/signoff.rst` records both runs, and `signoff/pending` is empty.

Release 1.1 gates the SRAM port clocks and the clocks of the configuration registers of `sample_config`. The clean-checkout run of f6da2be (`runs/signoff_f6da2be.rst`, record 9e93360) signed off the same release without the register gates at 125.27 mW. It is not tagged.

Release 1.0 (commit d0118cf, tag `v1.0`, `runs/signoff_9ea1d78.rst`) stays buildable from its tag. The run of 602ecd0, which missed the first power goal of release 1.1 (136.35 mW against 135.0 mW), is `runs/signoff_602ecd0.rst`, and the run of 596360a, which met every goal and missed one slew limit by 2 ps, `runs/signoff_596360a.rst`.

The SRAM macros have typical-corner views only, so the timing of paths through them, the power and the IR drop are estimates (`doc/integration.rst`).

**RTL freeze** was declared at commit 75f54c7. Release 1.1 changes the RTL after the freeze twice, each time for a power report:

- Commit 47a8a70, for the power report of the clean-checkout run of 602ecd0: the SRAM view gives each clock pin 9.59 pJ (256x32) or 13.81 pJ (512x32) on every edge whether its port is selected or not, 22.64 mW of the 136.35 mW. The wrappers `sram_256x32` and `sram_512x32` now clock each port through a gate of its own, open in the cycles in which the port is enabled and the cycle after, and `coef_bank`, `magnitude_histogram` and `output_buffer` pass their reset to them (`doc/plan.rst`, section Macro clock gates).
- Commit 7ab31f4, for the power report of the clean-checkout run of 596360a: the 321 flops of `u_sample_config` took 1.136 mW and none of them toggled on more than 1% of its clock edges. Its ten configuration words are now `gated_register` instances, each clocked through two test-enabled gates (`test_clock_gate`) that its group's copy flop opens and `scan_en` holds open in shift, and `sample_path` and `sumbawa_dbe` pass `scan_en` to it. `gated_register.sv` and `test_clock_gate.sv` are new, and `design.json` lists them (`doc/plan.rst`, section Register clock gates).

No other file under `rtl/`, and no other line of `design.json`, has changed since the freeze. The testbench (`tb/`) and the model's vectors (`tests/cases/model/`) are locked copies and did not change.

### Release 1.1 targets

Release 1.1 keeps the outline and every limit of release 1.0. Its goals are `[[goal]]` entries of `signoff/sumbawa_dbe.toml`, except the two own figures, which `scripts/layout_figures.tcl` measures on the final layout.

| Figure | Release 1.1 target | Run of 1152f1c | Result |
|---|---|---|---|
| Power on the sustained workload (estimate, typical-only SRAM view) | 130.0 mW or less | 123.96 mW | met |
| Routed wire | 1,745,000 um or less | 1,712,216 um | met |
| Setup slack, slow corner, every mode | +0.2 ns or more | +0.400 ns | met |
| Hold slack, fast corner, every mode | +0.05 ns or more | +0.067 ns | met |
| Macro inputs buffered beside the pin (own figure) | 60 or fewer | 14 | met |
| Nets over 600 um with ten diodes or more (own figure) | 20 or fewer | 7 | met |
| Every locked limit, own check, SIGNOFF PASS | as in release 1.0 | SIGNOFF PASS, 29 checks (record) and 31 checks with 13 of 13 faults caught (release); every own check | met |

### Before and after

| Figure | Release 1.0 (run of 9ea1d78) | Run of 602ecd0 | Run of f6da2be | Run of 1152f1c |
|---|---|---|---|---|
| Power | 140.05 mW | 136.35 mW | 125.27 mW | 123.96 mW |
| of it `macro_mw` of the limits | 68.00 mW | 68.00 mW | 68.00 mW | 68.00 mW |
| SRAM clock pins (the macros' Liberty power) | 22.76 mW | 22.76 mW | 12.19 mW | 12.19 mW |
| Clock network | 15.11 mW | 12.12 mW | 11.54 mW | 11.40 mW |
| Sequential cells | not recorded | 17.19 mW | 17.26 mW | 16.19 mW |
| Combinational cells | not recorded | 16.28 mW | 16.28 mW | 16.19 mW |
| `u_sample_config` | not recorded | not recorded | 1.136 mW (run of 596360a) | 0.073 mW |
| Routed wire | 1,937,828 um | 1,712,586 um | 1,713,264 um | 1,712,216 um |
| Setup, hold | +0.418 ns, +0.094 ns | +0.388 ns, +0.097 ns | +0.445 ns, +0.071 ns | +0.400 ns, +0.067 ns |
| Macro inputs buffered, long nets with ten diodes | 269, 59 | 17, 8 | 14, 4 | 14, 7 |
| Placed cells, cell area | 42,375, 430,764 um² | 40,916, 414,335 um² | 40,688, 413,313 um² | 40,599, 411,876 um² |
| Clock edge at the registers, worst at typical | 140 ps | 146 ps | 103 ps | 101 ps |
| Skew clk_samp, clk_sub | 0.215 ns, 0.289 ns | 0.266 ns, 0.280 ns | 0.254 ns, 0.292 ns (run of 596360a) | 0.484 ns, 0.295 ns |
| Insertion delay, worst | 2.841 ns (shift) | 2.734 ns (shift) | 2.771 ns (shift, run of 596360a) | 2.954 ns (shift) |
| Static IR drop, VPWR | 0.10% | 0.10% | 0.08% | 0.08% |

### Specification targets

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput, smaller sideband | at least 64 subband samples per 75 inputs | 64 | sign-off goal |
| Testbench, 12 runs and the test-mode bench | all pass | pass, also on the synthesized and final netlists (gatesim) | sign-off |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30 and 19 of 20; survivor 109 is proven equivalent at the ports, survivors 24 and 25 are caught by unit tests | sign-off |
| Coverage | 90% lines and branches | 98.5% lines, 98.3% branches (97.2% and 96.0% by the design's own bench) | sign-off, CI |
| Cells | about 38,000 placed | 36,664 synthesized, 40,599 placed | sign-off |
| Outline at RTL freeze | die area at most 4,543,000 um² | die 3003.80 x 1512.32 um (4,542,707 um²), core 2983.56 x 1490.56 um, held since the freeze | sign-off |
| Setup, clk_samp 13.333 ns (worst clock) | slack of 0 or more | +0.400 ns at ss_100C_1v60 (func and capture), +3.457 ns (shift) | sign-off |
| Hold, fast corner | slack of 0 or more | +0.082 ns (func), +0.067 ns (shift), +0.079 ns (capture) | sign-off |
| Clock edges at the registers | 150 ps or less at typical | 101 ps worst | sign-off |
| Slew and capacitance | Liberty and SDC limits | met, 28 of 28 items | sign-off |
| DRC, routing, LVS, antennas | clean | clean (density not checked; SRAM macros as the kit's black boxes) | sign-off |
| Static IR drop per rail | 3% or less | 0.08% at 123.96 mW (estimates, typical-only SRAM view) | sign-off |
| Clock skew within clk_samp and clk_sub | 0.6 ns or less | clk_samp 0.484 ns, clk_sub 0.295 ns | own clock report |
| Insertion delay, every mode, to every flop and macro clock pin | 3.5 ns or less | 2.954 ns worst (shift), 2.881 ns (func) | own clock report |
| Capture insertion against functional | within 0.2 ns | 0.000 ns | own clock report |
| Clock controller simulation | two full-width pulses per trigger, none while shifting | passes on the final netlist with zero delay and with the layout's delays at both corners | own checks |
| Four-state reset simulation | no control output or clock unknown after reset | passes, every macro clock pin, gated register clock and scan output known too | own checks |
| Scan chains | eight, equal within one flop | flush passes on the final netlist | own checks |

Every figure in these tables comes from the clean-checkout run of commit 1152f1c (`runs/signoff.rst`), except where another record or run is named. `runs/index.rst` lists every run with its commit.

### Closed

- Interface specification, plan, design review and integration notes in `doc/`.
- Bit-exact reference model (`model/`) with its tests and a vector set that the testbench plays.
- The full RTL, every unit of the plan, with `TAPS` = 2, frozen at 75f54c7 and changed twice after the freeze, for the SRAM port clock gates (47a8a70) and the register clock gates (7ab31f4).
- Self-checking testbench of twelve runs and a test-mode bench; coverage in CI.
- Constraints for the three modes; the flow from synthesis to the GDS with scan chains, the designed clock trunk balanced again on global routes, hold repair in every mode at the clock tree and at global route, buffering of long nets before antenna repair, an ECO stage that repairs the routed database and fails when a step stops, extraction and the hand-off views; `make signoff`.
- Release 1.0 (tag `v1.0`), signed off from the clean-checkout run of 9ea1d78.
- Release 1.1 (tag `v1.1`), signed off from the clean-checkout run of 1152f1c, with every goal met.
- The placement of release 1.1 (`runs/placement_dataflow.rst`), with its independent review (`doc/design_review.rst`, section Floorplan of release 1.1).
- SRAM port clock gates with a release edge after each access, planned and given one independent review pass before the change (G1 to G8, `doc/design_review.rst`, section Macro clock gates of release 1.1). The two high faults, a wordline left on by a stopped clock and a port that never gets an edge, changed the design, and the models of the macros now stop any simulation that would meet them. Power went from 136.35 to 125.27 mW, measured first at the clock tree (`runs/signoff_596360a.rst`, section Power at the clock tree).
- Register clock gates on `u_sample_config`, the one register group that held its value and cost more than 1 mW, chosen from the power report's figures (`runs/signoff.rst`, section Register clock gates). Power went from 125.27 to 123.96 mW. `u_axi_regs` (0.968 mW) stays under 1 mW and is not gated.
- The ECO stage's stops of release 1.1, RSZ-0074, DPL-0036 and DPL-0033, fixed at their causes: routes made from the routed wires, new cells placed on fill clear of the kept wires, and the placement checked once the held nets are released (`runs/signoff_596360a.rst` and `runs/signoff.rst`, sections ECO).
- Own checks of the read register distance (at most 150 um, 87.6 um on the final layout) and of the `aclk` phase window (0.095 ns early to 0.134 ns late, both limits hold checks at the fast corner), each seen to fail on a bad input (`runs/own_checks.rst`).
- Own checks, each seen to fail on a bad input (`runs/own_checks.rst`). Each bad input is a `[[fault]]` that a release run plants.

### Open

- Mutant 25 of the sign-off draw (`u_fifo_read_reset.stage2` without reset, 23 in the draw of 596360a) survives the sign-off benches. The interface specification leaves the samples lost at a `samp_rst_n` open, so no test at the ports can fail on it; a unit test of the reset synchronizer does.
- Mutant 24 (the lowest bit of `u_usb_phase` loaded inverted) survives the sign-off benches and is not proven equivalent at the ports; the unit test of the configuration copy fails on it.
- The register gates raised `clk_samp` skew from 0.254 ns (596360a) to 0.484 ns and narrowed the `aclk` phase window from 0.166 ns early to 0.095 ns early. Both stay within their limits.
- `u_axi_regs` holds 97% of its 623 flops through the workload at 0.968 mW and is not gated.
- The circuit-level effect of a held wordline (review G1 and G2) was not simulated in SPICE; the design avoids the condition.
- The histogram gates save nothing on a stream without gaps; the 0.8 mW that they save comes from the gaps of the workload.
- The second repair at global route uses the platform's wire values, because `repair_timing` stops with RSZ-2011 on the extraction rules' resistance, and the global-route estimate of setup stays about 0.4 ns pessimistic against sign-off.
- 14 of the 16 `scan_in` and `scan_out` wires run over 1 mm to the west edge, and the USB output buffer's 34 formatter nets run 1.4 mm to the south pins.
- Timing-driven global placement is not used.
- The check of the hand-off SDCs needs root and `unshare` to hide the sign-off installation, and fails without them.
- The SRAM views are typical only; timing through the macros, power and IR drop are estimates. drc does not check density.
- Most figures of `doc/integration.rst` outside power, hold, the `aclk` window and the four-state simulation come from the run of 602ecd0 (S4) or release 1.0.


## Tools

Tools the project needs, all found on the PATH:

- `signoff`, the project's sign-off; only SIGNOFF PASS is signed off.
- Yosys with read_slang, OpenROAD and OpenSTA, Verilator and Icarus Verilog.
- Python 3 with pytest, KLayout with its Python module (the GDS and the pictures), and SymbiYosys for the proof of mutant 109 (`tests/cases/mutant109/prove.sh`).

The PDK is sky130A with sky130_fd_sc_hd and sky130_sram_macros under `$PDK_ROOT`, and the kit views of OpenROAD-flow-scripts' sky130hd platform under `$FLOW_HOME`.

## Rebuilding

The test command, which CI runs, is:

    make ci

It runs the model tests, `signoff run signoff/sumbawa_dbe.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks (no unconstrained endpoint, no constraint that matches nothing, legal macros, connected supplies) and the floorplan and scan check, `signoff run --early` on the stitched placement, the clock controller and four-state simulations, and the unit tests of the reset synchronizer and of the configuration copy. It took about 4 minutes on 15 cores for a clean clone of 1152f1c.

The whole sign-off is:

    make signoff THREADS=9 SIGNOFF_ARGS="--record -j 12"

It builds every stage to the GDS, extracts the parasitics and writes and checks the hand-off views, then runs `signoff run signoff/sumbawa_dbe.toml` (every group, every mode, all corners, into `build/signoff/full/`) and the own checks on the final layout (`make own-final`) side by side. The own checks are the clock controller simulation with zero delay and with the layout's delays at both corners, the four-state and scan shift simulations of the final netlist, the clock report on the extracted layout, the floorplan and scan check of the stitched placement, the count of macro input buffers and of long nets with ten or more diodes and the distance of each read register from its macro pin on the final layout, and the `aclk` phase window. Both parts run to the end even when the other fails, and the target fails if either does. From a clean checkout it took 74 minutes on 15 cores in the record run of 1152f1c (detailed route 1,527 s, ECO 487 s), and the release run in the same build 32 minutes. A clean checkout of release 1.0 on another machine of this kind took 3 hours 17 minutes, its detailed route 4,123 s against 2,066 s here, so allow for that. `signoff` refuses `--record` together with `--release`, so a release is a second run in the same build, after the record is committed:

    make signoff THREADS=9 SIGNOFF_ARGS="--release -j 12" SIGNOFF_OUT=build/signoff/release

The stages rebuild only where the content of their inputs changed, so this runs the sign-off, which plants each `[[fault]]` of `signoff/sumbawa_dbe.toml` in a copy of the project, and the own checks again.

Stage targets: `make synth`, `make floorplan`, `make place` (through detailed placement and the timing report), `make cts` and `make clock-report`, `make global_route`, `make route`, `make eco`, `make finish` (fill, DEF, netlist and GDS), `make spef`, `make views-handoff` and `make sdf`. Each stage writes its database under `build/flow/` and reruns only when the content of its inputs changes.

## Hand-off views

`make views-handoff` builds them, and `doc/integration.rst` tells the chip team how to use them.

| Hand-off view | File under `build/flow/` |
|---|---|
| Layout | `6_final.gds`, `6_final.def`, `6_final.odb` |
| Netlist (no fill, decap or taps) | `6_final.v` |
| Parasitics, slow (max RC) and fast (min RC) | `6_final_slow.spef`, `6_final_fast.spef` |
| Timing models, one per mode and corner | `views/sumbawa_dbe_{func,shift,capture}_{slow,fast}.lib` |
| Abstract | `views/sumbawa_dbe.lef` |
| Constraints, one self-contained SDC per mode and corner | `views/sumbawa_dbe_{func,shift,capture}_{slow,fast}.sdc` |
| Pin table | `views/sumbawa_dbe_pins.csv` |

## Folders

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `sumbawa_dbe` |
| `tb/` | self-checking testbench, a locked copy |
| `model/` | reference model and its tests |
| `constraints/` | SDC by mode, arranged by clock and interface |
| `flow/` | Yosys and OpenROAD scripts by stage, settings in `flow/settings.mk` |
| `scripts/` | own checks and small scripts that the flow calls |
| `tests/` | inputs of the own checks; `tests/cases/` holds the model's vector set and the bad hand-off SDCs |
| `models/` | simulation models of the two SRAM macros |
| `signoff/` | sign-off configuration, the locked limits, and `pending`, empty since every goal of release 1.1 is met |
| `doc/` | interface, plan, design review, integration notes |
| `runs/` | run records, their table and the layout picture |
