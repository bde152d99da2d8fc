# Sumbawa-DBE

Sumbawa-DBE is a sideband-separating VLBI subband back end for one coarse channel of a receiver's IF. It takes the I and Q streams at 75 MS/s, forms the upper and lower sidebands with a calibrated complex coefficient, rotates each by its own fringe NCO, resamples both to 64 MS/s in a 64-phase polyphase filter, requantizes to two bits against thresholds that magnitude histograms reset every millisecond, and hands packed words to the formatter over a credit interface. Control is AXI4-Lite. It is one flat sky130hd block with eight SRAM macros, and the station back-end chip places eight copies.

![Routed design](runs/routed.png)

The picture shows the routed layout of release 1.1, from the clean-checkout run of commit 1152f1c in `runs/signoff.rst` (met2 blue, met3 green, met4 red, the met5 straps grey, SRAM macros black inside their outlines). Bank 1 stands under bank 0 in column 1, the middle row is mirrored so that every pair of write ports faces the channel between the rows, and column 2 holds the resampler. `runs/routed_596360a.png` shows the run of 596360a, `runs/routed_602ecd0.png` the run of 602ecd0 and `runs/routed_9ea1d78.png` release 1.0.

## Status

**Release 1.1 is signed off** from the clean-checkout run of commit 1152f1c, whose record is commit 1d2a6fd. `make signoff THREADS=9 SIGNOFF_ARGS="--record -j 12"` ran once, without a break, in a fresh clone of commit 1152f1c beside the project's checkout and ended `SIGNOFF PASS sumbawa_dbe: 29 passed`. The record was committed on top, and the release run in the same build, `make signoff THREADS=9 SIGNOFF_ARGS="--release -j 12" SIGNOFF_OUT=build/signoff/release`, ended `SIGNOFF PASS sumbawa_dbe: 31 passed`, with every fault of the configuration caught. `make own-final` ended `own_final: 0 failed` in both. Every goal of release 1.1 is met: power 123.96 mW against 130 mW, routed wire 1,712,216 um, setup +0.400 ns and hold +0.067 ns. `runs/signoff.rst` records both runs.

**Release 1.2 is not signed off.** It adds two read-only registers, `THRESH_ACTIVE_USB` and `THRESH_ACTIVE_LSB`, which show the thresholds that the requantizers use, widens the `aclk` phase window and adds spare cells. All three are made as one ECO on the routed database of release 1.1, with no new synthesis, placement or clock tree of the block. Its RTL, bench, constraints, ECO scripts and sign-off configuration are in place, and its function checks pass in CI. Its ECO edits run on the rebuilt start database with no start cell moved, and on those edits, finished without a route, sign-off's equiv, rtl, structure, crossings, frozen and gatesim checks and the scan flush pass. In five trials the route of the patch, the padding and the spares left met1 shorts at pins of the register file's read multiplexer, against the held wires of unchanged nets. The sixth and seventh trials freed the six nets of the start that those shorts named (`ECO_FREE_NETS`) and routed clean, with no router, antenna or new design-rule violation and no other net of the start rewired. Their own extraction timed them short: setup -1.258 ns and hold -0.026 ns in the seventh, on padding delay cells placed far from their loads (`runs/eco_release12.rst`, and the one row of `signoff/pending`). No sign-off run of release 1.2 has been made, so none of its goals is claimed here.

### Releases

Releases are named by commit. The repository holds no tags. Build a release from its commit in a clone of its own, whose `build` folder starts empty:

    git clone . ../sumbawa-1.1 && cd ../sumbawa-1.1 && git checkout 1d2a6fd
    make signoff THREADS=9 SIGNOFF_ARGS="--release -j 12"

| Release | Build from commit | Record run | Run record | Result |
|---|---|---|---|---|
| 1.0 | d0118cf | clean checkout of 9ea1d78 | `runs/signoff_9ea1d78.rst` | SIGNOFF PASS |
| 1.1 | 1d2a6fd | clean checkout of 1152f1c | `runs/signoff.rst` | SIGNOFF PASS, 29 checks (record) and 31 with 13 of 13 faults caught (release) |
| 1.2 | not released | none | `runs/eco_release12.rst` (ECO trials) | open |

The clean-checkout run of f6da2be (`runs/signoff_f6da2be.rst`, record 9e93360) signed off release 1.1 without the register gates at 125.27 mW. It is not a release. The run of 602ecd0, which missed the first power goal of release 1.1 (136.35 mW against 135.0 mW), is `runs/signoff_602ecd0.rst`, and the run of 596360a, which met every goal and missed one slew limit by 2 ps, `runs/signoff_596360a.rst`.

**RTL freeze** was declared at commit 75f54c7. Release 1.1 changed the RTL after the freeze twice, each time for a power report, and release 1.2 changes it once more, as a patch:

- Commit 47a8a70, for the power report of the clean-checkout run of 602ecd0: the SRAM view gives each clock pin 9.59 pJ (256x32) or 13.81 pJ (512x32) on every edge whether its port is selected or not, 22.64 mW of the 136.35 mW. The wrappers `sram_256x32` and `sram_512x32` now clock each port through a gate of its own, open in the cycles in which the port is enabled and the cycle after, and `coef_bank`, `magnitude_histogram` and `output_buffer` pass their reset to them (`doc/plan.rst`, section Macro clock gates).
- Commit 7ab31f4, for the power report of the clean-checkout run of 596360a: the 321 flops of `u_sample_config` took 1.136 mW and none of them toggled on more than 1% of its clock edges. Its ten configuration words are now `gated_register` instances, each clocked through two test-enabled gates (`test_clock_gate`) that its group's copy flop opens and `scan_en` holds open in shift, and `sample_path` and `sumbawa_dbe` pass `scan_en` to it. `gated_register.sv` and `test_clock_gate.sv` are new, and `design.json` lists them (`doc/plan.rst`, section Register clock gates).
- Release 1.2, `eco/threshold_readback.patch`, for the review of release 1.1 as the block's operators would use it: no register showed the thresholds in use. It adds `threshold_readback.sv` and changes `axi_regs`, `subband_path`, `sumbawa_dbe` and `design.json` in the copy only (section Release 1.2 below).

No other file under `rtl/`, and no other line of `design.json`, has changed since the freeze. The testbench (`tb/`) and the model's vectors (`tests/cases/model/`) are locked copies and did not change.

The SRAM macros have typical-corner views only, so the timing of paths through them, the power and the IR drop are estimates (`doc/integration.rst`).

### Release 1.2

An ECO leaves the frozen design's RTL and scripts as they are, so that make rebuilds its database. The RTL change is therefore a patch, `eco/threshold_readback.patch`, which `scripts/eco_source.sh` applies to a copy of `rtl/` and `model/` in `build/eco/src`, together with the model's change and its tests. `signoff/sumbawa_dbe_eco.toml` is the release's sign-off configuration: the same limits, the patched design, a `[frozen]` table against the start database, the crossings of the readback and the goal `cells_moved` of 0. The tables that both configurations share are in `signoff/sumbawa_dbe.common.toml`.

**RTL freeze line.** Release 1.2 changes the RTL after the freeze a third time, for the review of release 1.1 as the block's operators would use it: the requantizer sets its thresholds after every 1 ms integration and no register showed them, so software could not see the levels in use or tell a stuck histogram from a quiet input. `subband_path` flips a toggle at each edge that can load a threshold, and the new module `threshold_readback` in `axi_regs` takes the four thresholds into `aclk` as data qualified by that toggle through a two-flop synchronizer (interface specification, section Active thresholds). The release 1.1 bench runs unchanged on the patched RTL and passes all twelve runs, and the readback has a bench of its own, `eco/tb/threshold_readback_tb.sv`, whose expectations come from the model. Its four runs pass on the patched RTL. Sign-off's gate simulation runs only the design's own bench, so the readback bench has not yet run on the synthesized and final netlists, and that needs an own check.

**Start.** `make start` rebuilds the routed database of release 1.1 from commit 1d2a6fd with 9 threads in `build/start` (`scripts/build_start.sh`). The rebuild of this session gave 40,599 placed cells, 1,712,216 um of routed wire and 316,382 vias, equal to the record of 1d2a6fd, read by the sign-off of release 1.1 (`make start-figures`, `--only placement,routing`).

**ECO.** `flow/eco/edits.tcl`, run by the ECO stage of `flow/eco.tcl` on the start, makes the patch by query (`flow/eco/patch.tcl`, 190 cells of which 68 are scan flops), stitches the new flops into the eight chains, which stay equal within one flop (`flow/eco/scan.tcl`), adds 411 spares and 18 tie cells in 18 clusters (`flow/eco/spares.tcl`, listed by `scripts/list_spares.tcl`), repairs design rules and setup with every start cell held, and pads the transfers between `aclk` and `clk_samp` against a hold uncertainty of 0.32 ns between the two clocks, which exists only in the ECO session. New cells take the nearest fill clear of the kept wires (`flow/eco/place.tcl`), and no start cell moves. The route holds every unchanged net as it was.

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
- Release 1.0 (commit d0118cf), signed off from the clean-checkout run of 9ea1d78.
- Release 1.1 (commit 1d2a6fd), signed off from the clean-checkout run of 1152f1c, with every goal met.
- A release table by commit, here and in `runs/index.rst`, in place of tags, which the repository does not hold.
- The placement of release 1.1 (`runs/placement_dataflow.rst`), with its independent review (`doc/design_review.rst`, section Floorplan of release 1.1).
- SRAM port clock gates with a release edge after each access, planned and given one independent review pass before the change (G1 to G8, `doc/design_review.rst`, section Macro clock gates of release 1.1). The two high faults, a wordline left on by a stopped clock and a port that never gets an edge, changed the design, and the models of the macros now stop any simulation that would meet them. Power went from 136.35 to 125.27 mW, measured first at the clock tree (`runs/signoff_596360a.rst`, section Power at the clock tree).
- Register clock gates on `u_sample_config`, the one register group that held its value and cost more than 1 mW, chosen from the power report's figures (`runs/signoff.rst`, section Register clock gates). Power went from 125.27 to 123.96 mW. `u_axi_regs` (0.968 mW) stays under 1 mW and is not gated.
- The ECO stage's stops of release 1.1, RSZ-0074, DPL-0036 and DPL-0033, fixed at their causes: routes made from the routed wires, new cells placed on fill clear of the kept wires, and the placement checked once the held nets are released (`runs/signoff_596360a.rst` and `runs/signoff.rst`, sections ECO).
- Own checks of the read register distance (at most 150 um, 87.6 um on the final layout) and of the `aclk` phase window (0.095 ns early to 0.134 ns late, both limits hold checks at the fast corner), each seen to fail on a bad input (`runs/own_checks.rst`).
- Own checks, each seen to fail on a bad input (`runs/own_checks.rst`). Each bad input is a `[[fault]]` that a release run plants.
- Release 1.2, function: the readback registers in the interface specification (section Active thresholds), the RTL patch and the model, the readback bench of four runs, which fails on two planted faults (`eco/tests/faults/`), and the release 1.1 bench passing unchanged on the patched RTL. The sign-off configuration's design, bench, coverage and mutants checks pass in CI on the patched RTL; the one mutant drawn in the new logic is caught.
- Release 1.2, start: `make start` rebuilds the routed database of release 1.1 from 1d2a6fd, equal to its record in cells, wire and vias.
- Release 1.2, ECO edits: the patch by query, its scan stitching into eight chains equal within one flop, 411 spares in 18 clusters (`doc/plan.rst`, section Spare cells) with their list script, and the window padding, all placed on fill with no start cell moved. On the edits finished without a route, equiv, rtl, structure, crossings, frozen and gatesim pass, and the scan flush passes (`runs/eco_release12.rst`).

### Open

- Mutant 25 of the sign-off draw (`u_fifo_read_reset.stage2` without reset, 23 in the draw of 596360a) survives the sign-off benches. The interface specification leaves the samples lost at a `samp_rst_n` open, so no test at the ports can fail on it; a unit test of the reset synchronizer does.
- Mutant 24 (the lowest bit of `u_usb_phase` loaded inverted) survives the sign-off benches and is not proven equivalent at the ports; the unit test of the configuration copy fails on it.
- The register gates raised `clk_samp` skew from 0.254 ns (596360a) to 0.484 ns and narrowed the `aclk` phase window from 0.166 ns early to 0.095 ns early. Both stay within their limits. Release 1.2 pads the window's transfers, and its result is not yet measured on a routed layout.
- `u_axi_regs` holds 97% of its 623 flops through the workload at 0.968 mW and is not gated.
- The circuit-level effect of a held wordline (review G1 and G2) was not simulated in SPICE; the design avoids the condition.
- The histogram gates save nothing on a stream without gaps; the 0.8 mW that they save comes from the gaps of the workload.
- The second repair at global route uses the platform's wire values, because `repair_timing` stops with RSZ-2011 on the extraction rules' resistance, and the global-route estimate of setup stays about 0.4 ns pessimistic against sign-off.
- 14 of the 16 `scan_in` and `scan_out` wires run over 1 mm to the west edge, and the USB output buffer's 34 formatter nets run 1.4 mm to the south pins.
- Timing-driven global placement is not used.
- The check of the hand-off SDCs needs root and `unshare` to hide the sign-off installation, and fails without them.
- The SRAM views are typical only; timing through the macros, power and IR drop are estimates. drc does not check density.
- Most figures of `doc/integration.rst` outside power, hold, the `aclk` window and the four-state simulation come from the run of 602ecd0 (S4) or release 1.0. Each names its run, and none is renewed for release 1.2, which has no sign-off run.
- Release 1.2 is not signed off. Its ECO routes clean only with six nets of the start freed beside the register file's read multiplexer (`ECO_FREE_NETS`, against the rule that unchanged nets keep their wires), and its routed layout has not yet met timing (`runs/eco_release12.rst`). Each padded net is a shadow register's output, which also drives that multiplexer, so the padding reroutes it whole. No clean-checkout record or release run of release 1.2 has been made, so its goals (power, wire, setup, hold, macro input buffers, long nets, the `aclk` window of 0.25 ns each side, `cells_moved` of 0 and the `[frozen]` check) are unmeasured. The readback bench has run on the RTL only, since sign-off's gate simulation runs the design's own bench alone; an own check that runs it on the synthesized and final netlists is still to be written.
- A clk_sub reset that begins within about a nanosecond of an `aclk` edge can leave the readback with a mix of the old value and 32 for one `aclk` cycle (interface specification, section Active thresholds). Zero-delay simulation cannot show it, and nothing tests the synchronizer allowance of the stated latency.
- The `clk_samp` skew of the register gates (0.484 ns) stays, since an ECO may not change the clock tree; `doc/plan.rst`, section Clock skew of the gated registers, gives the cause and what a full build would do.

## Tools

Tools the project needs, all found on the PATH:

- `signoff`, the project's sign-off; only SIGNOFF PASS is signed off.
- Yosys with read_slang, OpenROAD and OpenSTA, Verilator and Icarus Verilog.
- Python 3 with pytest, KLayout with its Python module (the GDS and the pictures), and SymbiYosys for the proof of mutant 109 (`tests/cases/mutant109/prove.sh`).

The PDK is sky130A with sky130_fd_sc_hd and sky130_sram_macros under `$PDK_ROOT`, and the kit views of OpenROAD-flow-scripts' sky130hd platform under `$FLOW_HOME`.

## Rebuilding

The test command, which CI runs, is:

    make ci

It applies the release 1.2 patch to a copy of the RTL and model (`scripts/eco_source.sh`), then runs the model tests of the frozen model and of the patched copy, `signoff run signoff/sumbawa_dbe_eco.toml --only lock,design,bench,coverage,mutants` on the patched RTL, the flow through global placement of the patched RTL with its checks (no unconstrained endpoint, no constraint that matches nothing, legal macros, connected supplies) and the floorplan and scan check, `signoff run --early` on the stitched placement, the clock controller and four-state simulations, and the unit tests of the reset synchronizer and of the configuration copy. It took about 5 minutes on 15 cores for a clean clone of 14319b4.

The whole sign-off is:

    make signoff THREADS=9 SIGNOFF_ARGS="--record -j 12"

For release 1.2 it first rebuilds the routed database of release 1.1 from commit 1d2a6fd in `build/start` (`make start`, 54 minutes on 15 cores) and reads its figures (`make start-figures`), synthesises the patched RTL for `files.synth`, and runs the release's ECO on the start (`make eco`), which fails on any router or design-rule violation. From the ECO on it works as for release 1.1: it finishes the layout to the GDS, extracts the parasitics and writes and checks the hand-off views, then runs `signoff run signoff/sumbawa_dbe_eco.toml` (every group, every mode, all corners, into `build/signoff/full/`) and the own checks on the final layout (`make own-final`) side by side. The own checks are the clock controller simulation with zero delay and with the layout's delays at both corners, the four-state and scan shift simulations of the final netlist, the clock report on the extracted layout, the floorplan and scan check of the stitched placement, the count of macro input buffers and of long nets with ten or more diodes and the distance of each read register from its macro pin on the final layout, and the `aclk` phase window. Both parts run to the end even when the other fails, and the target fails if either does. From a clean checkout it took 74 minutes on 15 cores in the record run of 1152f1c (detailed route 1,527 s, ECO 487 s), and the release run in the same build 32 minutes. A clean checkout of release 1.0 on another machine of this kind took 3 hours 17 minutes, its detailed route 4,123 s against 2,066 s here, so allow for that. `signoff` refuses `--record` together with `--release`, so a release is a second run in the same build, after the record is committed:

    make signoff THREADS=9 SIGNOFF_ARGS="--release -j 12" SIGNOFF_OUT=build/signoff/release

The stages rebuild only where the content of their inputs changed, so this runs the sign-off, which plants each `[[fault]]` of `signoff/sumbawa_dbe_eco.toml` in a copy of the project, and the own checks again.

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
| `rtl/` | SystemVerilog, one module per file, top `sumbawa_dbe`, as frozen for release 1.1 |
| `eco/` | release 1.2: the RTL and model patch, its bench and bench faults, and the readback constraints |
| `tb/` | self-checking testbench, a locked copy |
| `model/` | reference model and its tests |
| `constraints/` | SDC by mode, arranged by clock and interface |
| `flow/` | Yosys and OpenROAD scripts by stage, settings in `flow/settings.mk`; `flow/eco/` holds the edits of release 1.2 |
| `scripts/` | own checks and small scripts that the flow calls |
| `tests/` | inputs of the own checks; `tests/cases/` holds the model's vector set and the bad hand-off SDCs |
| `models/` | simulation models of the two SRAM macros |
| `signoff/` | the locked limits, the configuration of the frozen design (`sumbawa_dbe.toml`) and of release 1.2 (`sumbawa_dbe_eco.toml`), the tables that both share, and `pending`, whose one row is the ECO route of release 1.2 |
| `doc/` | interface, plan, design review, integration notes |
| `runs/` | run records, their table and the layout picture |
