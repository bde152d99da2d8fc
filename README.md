# Sumbawa-DBE

Sumbawa-DBE is a sideband-separating VLBI subband back end for one coarse channel of a receiver's IF. It takes the I and Q streams at 75 MS/s, forms the upper and lower sidebands with a calibrated complex coefficient, rotates each by its own fringe NCO, resamples both to 64 MS/s in a 64-phase polyphase filter, requantizes to two bits against thresholds that magnitude histograms reset every millisecond, and hands packed words to the formatter over a credit interface. Control is AXI4-Lite. It is one flat sky130hd block with eight SRAM macros, and the station back-end chip places eight copies.

![Routed design](runs/routed.png)

The picture shows the routed layout of release 1.3, from the record run of commit 44911f0 in `runs/repairs.rst`, released as the build of bd83be2 (met2 blue, met3 green, met4 red, the met5 straps grey, SRAM macros black inside their outlines). Bank 1 stands under bank 0 in column 1, the middle row is mirrored so that every pair of write ports faces the channel between the rows, and column 2 holds the resampler. `runs/routed_11d4d3b.png` shows the second layout of release 1.3, `runs/routed_bbfb8cc.png` the first, `runs/routed_1152f1c.png` release 1.1, `runs/routed_596360a.png` the run of 596360a, `runs/routed_602ecd0.png` the run of 602ecd0 and `runs/routed_9ea1d78.png` release 1.0.

## Status

**Release 1.3 is signed off: the build of commit bd83be2, whose release run ended `SIGNOFF PASS sumbawa_dbe: 31 passed` with every one of its 15 faults caught.** The record run of commit 44911f0 (`make signoff THREADS=8 SIGNOFF_ARGS="--record -j 8"`, 01:20 to 04:17, once without a break, in a fresh clone of 062c089 with an empty build folder, fast-forwarded to 44911f0 while detailed routing ran, before the ECO stage, whose script was the only file that changed) ended `SIGNOFF PASS sumbawa_dbe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record`, with power 124.20 mW, routed wire 1,807,858 um, setup +0.427 ns and hold +0.069 ns. Its own checks on the final layout ended `own_final: 0 failed`. The clock report reads `clk_sub` skew of 0.494 ns at the slow corner and 0.229 ns at the fast corner in func and capture, and `clk_samp` skew of 0.508 and 0.169 ns.

The skew was mended where it arose. The rebalance stage balances the trunk's taps on a global route that the next stage routes again, and its estimates saw the trunk branch to nine `clk_sub` taps about 0.35 ns faster than its extraction, so it padded those taps, which then read up to 3.22 ns against 2.52 ns for the earliest sinks (0.697 ns in the record run of 11d4d3b). The ECO stage now trims the taps on the extracted parasitics of the routed layout (`flow/clock_trim.tcl`, `runs/clock_trim.rst`): in this layout it took the delay cells out of six late taps and padded five early ones.

The lock check was not applicable in that clone, which had no lock reference beside it. With the record committed, fresh clones beside the project's checkout took that build folder and ran `make signoff THREADS=9 SIGNOFF_ARGS="--release -j 12"` twice (`runs/repairs.rst`, section Release runs of the third layout): at 4930a7a from 04:54 to 06:05, with 14 faults, and at bd83be2 from 06:41 to 07:42, with the new fault `occ_capture_early` as the 15th and the clock controller simulation that places the capture pulses. The flow's inputs are those of 44911f0, so neither rebuilt a stage. Both ended `SIGNOFF PASS sumbawa_dbe: 31 passed; not applicable: frozen, rebuilt, levels`, with the lock check passed, every fault of the configuration planted and caught, among them `clock_tap_delayed`, and the recorded figures met; their own checks ended `own_final: 0 failed`. At a release, sign-off counts the design's own bench alone for mutants and coverage: 27 of 30 and 18 of 20 mutants, 97.4% of lines and 96.1% of branches.

Release 1.3 holds the threshold readback, two read-only registers `THRESH_ACTIVE_USB` and `THRESH_ACTIVE_LSB` that show the thresholds in use (interface specification, section Active thresholds), and the repair of five defects that legal inputs showed in it:

- An epoch word lost its `fmt_*_epoch` flag once the output buffer held four epoch words. Every entry now has an epoch flag.
- An epoch that fell in the histogram read-out window after a wrap of s lost the threshold update. The window now runs to its end across the epoch.
- A `COEF` write could answer SLVERR after its word had been written. The reset is now judged once, when the write is issued, and an issued word is always written.
- A write taken in the cycle in which a domain reset armed its group again left the group armed with a torn set. That re-arm now leaves out every group written in the cycle.
- A `clk_sub` reset lost the drop in flight and could tear the drop count. The drop toggles now keep their value through that reset, and no `clk_sub` reset reaches the drop count's inputs.
- Review fault T1: a `clk_sub` reset that overlapped the end of `aresetn` counted a drop that never happened. The drop counts ignore changes for five `aclk` edges after the `aclk` reset.
- Review fault T2: a `COEF` write taken just before `samp_rst_n` fell went into the bank that the next epoch makes active again. The write's bank is now held through the reset.

The block was laid out again by a new run of the flow from synthesis, on the outline and pin plan of the RTL freeze, with the flag gates on clock branches of their own, scan chains that end on flops that a reset defines, and an ECO placement that keeps clear of tie cells. Each repair has a test in a bench of its own that failed on the design before the repair (`runs/repairs.rst`).

Release 1.2 was planned as an ECO on the routed database of release 1.1: the readback, a wider `aclk` phase window and spare cells. It was set aside for the repairs and not released. Its readback is part of release 1.3, and its window padding and spare cells are not in this layout. The ECO's scripts, patch and configuration (`eco/`, `flow/eco/`, `signoff/sumbawa_dbe_eco.toml`, `scripts/build_start.sh`, `scripts/eco_source.sh`, `scripts/list_spares.tcl`, `tests/cases/spares/`) stay in the tree, outside the build and CI, and run at commit d2aa1b9 (`runs/eco_release12.rst`).

### Releases

Releases are named by commit. The repository holds no tags. Build a release from its commit in a clone of its own, whose `build` folder starts empty:

    git clone . ../sumbawa-1.1 && cd ../sumbawa-1.1 && git checkout 1d2a6fd
    make signoff THREADS=9 SIGNOFF_ARGS="--release -j 12"

| Release | Build from commit | Record run | Run record | Result |
|---|---|---|---|---|
| 1.0 | d0118cf | clean checkout of 9ea1d78 | `runs/signoff_9ea1d78.rst` | SIGNOFF PASS |
| 1.1 | 1d2a6fd | clean checkout of 1152f1c | `runs/signoff.rst` | SIGNOFF PASS, 29 checks (record) and 31 with 13 of 13 faults caught (release) |
| 1.2 | not released | none | `runs/eco_release12.rst` (ECO trials) | set aside |
| 1.3 | bd83be2 | record run of 44911f0 (earlier layouts: 11d4d3b, bbfb8cc) | `runs/repairs.rst`, `runs/clock_trim.rst` | SIGNOFF PASS, 28 checks (record; lock not applicable in that clone) and 31 with 15 of 15 faults caught (release, in the record's build; 4930a7a before it: 14 of 14); own checks 9 of 9 passed in both (11d4d3b: 1 of 9 failed, bbfb8cc: 2 of 9) |

The clean-checkout run of f6da2be (`runs/signoff_f6da2be.rst`, record 9e93360) signed off release 1.1 without the register gates at 125.27 mW. It is not a release. The run of 602ecd0, which missed the first power goal of release 1.1 (136.35 mW against 135.0 mW), is `runs/signoff_602ecd0.rst`, and the run of 596360a, which met every goal and missed one slew limit by 2 ps, `runs/signoff_596360a.rst`.

**RTL freeze** was declared at commit 75f54c7. The RTL has changed after the freeze five times:

- Commit 47a8a70, for the power report of the clean-checkout run of 602ecd0: the SRAM view gives each clock pin 9.59 pJ (256x32) or 13.81 pJ (512x32) on every edge whether its port is selected or not, 22.64 mW of the 136.35 mW. The wrappers `sram_256x32` and `sram_512x32` now clock each port through a gate of its own (`doc/plan.rst`, section Macro clock gates).
- Commit 7ab31f4, for the power report of the clean-checkout run of 596360a: the ten configuration words of `u_sample_config` are `gated_register` instances behind test-enabled gates (`doc/plan.rst`, section Register clock gates).
- Commit 32d5008, for the review of release 1.1 as the block's operators would use it: no register showed the thresholds in use. The readback patch of release 1.2 is applied to `rtl/` and `model/`. It adds `threshold_readback.sv` and changes `axi_regs`, `subband_path`, `sumbawa_dbe` and `design.json`.
- Commits 221d101, 3bfbd8d and 08aacfb (the merges of the repairs), 320e6fe and 907b8a3, for the five defects above. They change `output_buffer`, `subband_path`, `axi_regs`, `coef_bank` and `sumbawa_dbe`, and the model.
- Commits 2dd84cf and ddf0f96, for review faults T1 and T2. They change `axi_regs` and `coef_bank`.

No other file under `rtl/` has changed since the freeze. The testbench (`tb/`) and the model's vectors (`tests/cases/model/`) are locked copies and did not change. The benches of the readback and of the repairs are in `bench/`.

The SRAM macros have typical-corner views only, so the timing of paths through them, the power and the IR drop are estimates (`doc/integration.rst`).

### Release 1.3 targets

Release 1.3 keeps the outline and every limit of release 1.0 and the power, setup and hold goals of release 1.1. Its goals are `[[goal]]` entries of `signoff/sumbawa_dbe.toml`, except the two own figures, which `scripts/layout_figures.tcl` measures on the final layout. The wire goal of release 1.1 (1,745,000 um) is not met: the 1,024 epoch flags and their read multiplexers, which the repair of the epoch marks needs, took the routed wire from 1,719,392 um to 1,820,860 um in their trial (`runs/repairs.rst`, section Epoch flags). Release 1.3 sets that goal 105,000 um higher.

| Figure | Release 1.3 target | Run of 44911f0 | Result |
|---|---|---|---|
| Power on the sustained workload (estimate, typical-only SRAM view) | 130.0 mW or less | 124.20 mW | met |
| Routed wire | 1,850,000 um or less (release 1.1: 1,745,000 um) | 1,807,858 um | met (release 1.1 goal missed) |
| Setup slack, slow corner, every mode | +0.2 ns or more | +0.427 ns | met |
| Hold slack, fast corner, every mode | +0.05 ns or more | +0.069 ns | met |
| Macro inputs buffered beside the pin (own figure) | 60 or fewer | 17 | met |
| Nets over 600 um with ten diodes or more (own figure) | 20 or fewer | 4 | met |
| Every locked limit, own check, SIGNOFF PASS | as in release 1.0 | SIGNOFF PASS, 28 checks; own checks 9 of 9 | met |

### Before and after

| Figure | Release 1.0 (run of 9ea1d78) | Release 1.1 (run of 1152f1c) | Release 1.3 (run of bbfb8cc) | Release 1.3 (run of 11d4d3b) | Release 1.3 (run of 44911f0) |
|---|---|---|---|---|---|
| Power | 140.05 mW | 123.96 mW | 124.36 mW | 124.16 mW | 124.20 mW |
| Clock network | 15.11 mW | 11.40 mW | 11.53 mW | 11.45 mW | 11.50 mW |
| Sequential cells | not recorded | 16.19 mW | 16.09 mW | 15.99 mW | 15.99 mW |
| Combinational cells | not recorded | 16.19 mW | 16.56 mW | 16.53 mW | 16.53 mW |
| Routed wire | 1,937,828 um | 1,712,216 um | 1,816,925 um | 1,807,904 um | 1,807,858 um |
| Setup, hold | +0.418 ns, +0.094 ns | +0.400 ns, +0.067 ns | +0.300 ns, +0.078 ns | +0.427 ns, +0.074 ns | +0.427 ns, +0.069 ns |
| Macro inputs buffered, long nets with ten diodes | 269, 59 | 14, 7 | 14, 4 | 17, 4 | 17, 4 |
| Synthesized cells | not recorded | 36,664 | 38,491 | 38,533 | 38,533 |
| Placed cells, cell area | 42,375, 430,764 um² | 40,599, 411,876 um² | 42,901, 455,428 um² | 43,029, 454,209 um² | 43,027, 454,317 um² |
| Skew clk_samp, clk_sub | 0.215 ns, 0.289 ns | 0.484 ns, 0.295 ns | 0.493 ns, 0.843 ns | 0.508 ns, 0.697 ns | 0.508 ns, 0.494 ns (fast corner: 0.169 ns, 0.229 ns) |
| Insertion delay, worst | 2.841 ns (shift) | 2.954 ns (shift) | 3.591 ns (shift) | 3.325 ns (shift) | 3.226 ns (shift) |
| `aclk` phase window, fast corner | not recorded | 0.095 ns early, 0.134 ns late | 0.089 ns early, 0.132 ns late | 0.078 ns early, 0.158 ns late | 0.078 ns early, 0.158 ns late |
| Static IR drop, VPWR | 0.10% | 0.08% | 0.08% | 0.08% | 0.08% |

### Specification targets

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput, smaller sideband | at least 64 subband samples per 75 inputs | 64 | sign-off goal |
| Testbench, 12 runs and the test-mode bench | all pass | pass, also on the synthesized and final netlists (gatesim) | sign-off |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30 and 19 of 20; 27 of 30 and 18 of 20 on the design's own bench (release run) | sign-off |
| Coverage | 90% lines and branches | 99.2% lines, 98.9% branches; 97.4% and 96.1% on the design's own bench (release run) | sign-off, CI |
| Cells | about 38,000 placed; sign-off allows 1.5 times the plan | 38,533 synthesized (at most 57,000), 43,027 placed | sign-off |
| Outline at RTL freeze | die area at most 4,543,000 um² | die 3003.80 x 1512.32 um (4,542,707 um²), held since the freeze | sign-off |
| Setup, clk_samp 13.333 ns (worst clock) | slack of 0 or more | +0.427 ns at ss_100C_1v60, +3.954 ns (shift) | sign-off |
| Hold, fast corner | slack of 0 or more | +0.069 ns (func, shift and capture) | sign-off |
| Slew and capacitance | Liberty and SDC limits | met, 28 of 28 items | sign-off |
| DRC, routing, LVS, antennas | clean | clean (density not checked; SRAM macros as the kit's black boxes) | sign-off |
| Static IR drop per rail | 3% or less | 0.08% (estimate, typical-only SRAM view) | sign-off |
| Clock skew within clk_samp and clk_sub | 0.6 ns or less | slow corner: clk_samp 0.508 ns, clk_sub 0.494 ns; fast corner: 0.169 ns, 0.229 ns (func and capture) | own clock report |
| Insertion delay, every mode, to every flop and macro clock pin | 3.5 ns or less | 3.226 ns (shift, scan_clk), 3.119 ns (func, clk_sub), at the slow corner | own clock report |
| Capture insertion against functional | within 0.2 ns | 0.000 ns | own clock report |
| Clock controller simulation | two full-width pulses per trigger, none while shifting, on edges 6 and 7 after `scan_en` falls (7 and 8 for a fall less than 5 ns before an edge) | passes on the final netlist with zero delay and with the layout's delays at both corners; the placement of the pulses is checked since 2e59e10, on that netlist in the release run of bd83be2 (`runs/own_checks.rst`, section Capture pulse placement) | own checks |
| Four-state reset simulation | no control output or clock unknown after reset | passes on the RTL and on the final netlist (flops at 1 ns from clock to output) | own checks |
| Scan chains | eight, equal within one flop | flush passes on the final netlist (chains of 722 flops) | own checks |

Every figure in these tables comes from the record run of commit 44911f0 (`runs/repairs.rst`, section Record run of the third layout), except where another record or run is named. Commits after 44911f0 change no input of the flow: they change documents, run records, the clock controller testbench and its script, and the faults of the sign-off configuration. `runs/index.rst` lists every run with its commit.

### Closed

- Interface specification, plan, design review and integration notes in `doc/`.
- Bit-exact reference model (`model/`) with its tests and a vector set that the testbench plays.
- The full RTL, every unit of the plan, with `TAPS` = 2, frozen at 75f54c7 and changed four times after the freeze (above).
- Self-checking testbench of twelve runs and a test-mode bench; benches of the readback (four runs), the epoch flags (two), the read-out window (four) and the register resets (eight); coverage in CI.
- Constraints for the three modes; the flow from synthesis to the GDS with scan chains, the designed clock trunk balanced again on global routes and trimmed on the extracted routed layout in the ECO stage, hold repair in every mode at the clock tree and at global route, buffering of long nets before antenna repair, an ECO stage that repairs the routed database and fails when a step stops, extraction and the hand-off views; `make signoff`.
- Releases 1.0 (d0118cf) and 1.1 (1d2a6fd), each signed off from its clean-checkout run, and release 1.3 (bd83be2), signed off by a release run in the build of its clean-clone record run.
- The size check of sign-off against the locked plan of 38,000 cells passes with 38,533 synthesized cells, against at most 57,000.
- The five defects of the delivered readback design and review faults T1 and T2, each with a test that failed before its repair; the interface specification states the repaired behaviour.
- The four-state simulation of the final netlist and the insertion limit of every mode, which the first layout of release 1.3 missed (`runs/xcheck_release13.rst`, `runs/clock_flag_gates.rst`).
- `clk_sub` skew within 0.6 ns on the extracted layout at both corners, which the layout of 11d4d3b missed, by a trim of the clock taps on the extracted parasitics in the ECO stage; the clock report now measures both corners (`runs/clock_trim.rst`).
- The rules that a reader verifying from the ports needs: reset release and the minimum `samp_rst_n` pulse, the reference points of the arm window, the edges at which each register shows a change, samples lost or held back at resets and gaps, `FIFO_UNDERFLOW`, credit saturation, copies after `aresetn`, and the epoch that restarts the output after `sub_rst_n`. The figures come from the probe `tests/cases/interface_figures/run.sh` (`runs/repairs.rst`, section Interface figures).
- A release table by commit, here and in `runs/index.rst`, in place of tags, which the repository does not hold.
- The placement of release 1.1 (`runs/placement_dataflow.rst`), with its independent review (`doc/design_review.rst`, section Floorplan of release 1.1), and the SRAM port clock gates and register clock gates of release 1.1 with theirs.
- Own checks, each seen to fail on a bad input (`runs/own_checks.rst`). Each bad input is a `[[fault]]` that a release run plants.

### Open

- At a release, mutants 23 (a readback bit) and 107 (the capture count) survive the design's own bench, which is locked. The readback bench and the test-mode bench catch them in the record run, and the clock controller simulation now fails on 107 as well.
- The 5 ns within which a fall of `scan_en` may be taken one edge late was measured on one layout (3.884 ns at most for `clk_sub` at the slow corner) and is held by the timed clock controller simulation of each layout; no timing check bounds the delay of `scan_en` or `test_mode` to the controllers' synchronizers, and that of `test_mode` was not measured.
- The clock tap trim balances on the extracted layout only the taps that carry balance cells or can take a pad; it judges each move on placement estimates added to the extraction, and its result is measured only by the clock report after the ECO route. In the development build its prediction (0.477 ns) was within 0.02 ns of the result (0.494 ns); its first version, judged on the extraction alone, missed by 0.32 ns. The trim takes 13 minutes of the ECO stage.
- Survivor 110 of one mutant draw (`u_usb_rotator.out_valid` never reset) is caught by the new run `history_reset` on a hand-made copy of the mutant, but the draw of the record run did not include it, so sign-off has not shown it caught.
- A word dropped before the fourth `aclk` edge after `aresetn` rises is not counted (interface specification, section Resets of one domain). The guard's length of five edges rests on the bound of the reset path and cannot be told apart from three in a zero-delay simulation.
- The ECO stitch of release 1.2 (`flow/eco/scan.tcl`, outside the build) still ends a chain on any flop with a reset pin.
- Mutant 26 of the sign-off draw (`u_fifo_read_reset.stage2` without reset) survives the sign-off benches; a unit test of the reset synchronizer fails on it. Mutant 25 (the lowest bit of `u_usb_phase` loaded inverted) survives and is not proven equivalent at the ports; the unit test of the configuration copy fails on it. Mutant 108 (`u_subband_path.cleared` never reset) survives and is proven to change no output after `sub_rst_n` by `tests/cases/mutant109/prove.sh`.
- The locked reference of the testbench restarts the read-out window at every epoch, as the design did before its repair. No run of the locked bench puts an epoch in a window, and the window bench checks that case against the repaired model, but the locked reference would disagree with the design there.
- A `STATUS` event of `VALID_MISMATCH`, `FIFO_OVERFLOW`, `FIFO_UNDERFLOW` or `CREDIT_OVERFLOW_*` that comes less than 54 to 149 ns before a reset of its domain may be lost, with the reset's own bit set (interface specification, section Resets of one domain). Only the drop counts count every event.
- A `clk_sub` reset that begins within about a nanosecond of an `aclk` edge can leave the readback with a mix of the old value and 32 for one `aclk` cycle (interface specification, section Active thresholds). Zero-delay simulation cannot show it.
- The benches of the readback and of the repairs run on the RTL only: sign-off's gate simulation runs the design's own bench alone, and no own check runs them on the netlists yet.
- The register gates' `clk_samp` skew stays, and the `aclk` phase window is that of this layout, not the 0.25 ns on each side that release 1.2 aimed at (`doc/plan.rst`, section Clock skew of the gated registers). The layout has no spare cells.
- The wire goal of release 1.1 is missed, as stated above.
- `u_axi_regs` is not gated.
- The circuit-level effect of a held wordline (review G1 and G2) was not simulated in SPICE; the design avoids the condition.
- The second repair at global route uses the platform's wire values, because `repair_timing` stops with RSZ-2011 on the extraction rules' resistance.
- 14 of the 16 `scan_in` and `scan_out` wires run over 1 mm to the west edge, and the USB output buffer's 34 formatter nets run 1.4 mm to the south pins.
- Timing-driven global placement is not used.
- The check of the hand-off SDCs needs root and `unshare` to hide the sign-off installation, and fails without them.
- The SRAM views are typical only; timing through the macros, power and IR drop are estimates. drc does not check density.
- Most figures of `doc/integration.rst` outside power, hold, the `aclk` window and the four-state simulation come from runs of release 1.1 (602ecd0 and 1152f1c) or release 1.0, each named; they are not renewed for release 1.3.

## Tools

Tools the project needs, all found on the PATH:

- `signoff`, the project's sign-off; only SIGNOFF PASS is signed off.
- Yosys with read_slang, OpenROAD and OpenSTA, Verilator and Icarus Verilog.
- Python 3 with pytest, KLayout with its Python module (the GDS and the pictures), and SymbiYosys for the proof of mutant 108, once numbered 109 (`tests/cases/mutant109/prove.sh`).

The PDK is sky130A with sky130_fd_sc_hd and sky130_sram_macros under `$PDK_ROOT`, and the kit views of OpenROAD-flow-scripts' sky130hd platform under `$FLOW_HOME`.

## Rebuilding

The test command, which CI runs, is:

    make ci

It runs the model tests, `signoff run signoff/sumbawa_dbe.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks (no unconstrained endpoint, no constraint that matches nothing, legal macros, connected supplies) and the floorplan and scan check, `signoff run --early` on the stitched placement, the clock controller and four-state simulations, and the unit tests of the reset synchronizer and of the configuration copy. It passed in a clean clone of 8abfba2 with an empty environment, in about 9 minutes.

The whole sign-off is:

    make signoff THREADS=8 SIGNOFF_ARGS="--record -j 8"

It builds the layout from synthesis to the GDS, extracts the parasitics and writes and checks the hand-off views, then runs `signoff run signoff/sumbawa_dbe.toml` (every group, every mode, all corners, into `build/signoff/full/`) and the own checks on the final layout (`make own-final`) side by side. The own checks are the clock controller simulation with zero delay and with the layout's delays at both corners, the four-state and scan shift simulations of the final netlist, the clock report on the extracted layout at both corners, the floorplan and scan check of the stitched placement, the count of macro input buffers and of long nets with ten or more diodes and the distance of each read register from its macro pin on the final layout, and the `aclk` phase window. Both parts run to the end even when the other fails, and the target fails if either does. From a clean checkout it took 177 minutes at 8 threads in the record run of 44911f0, 13 of them in the clock tap trim, beside a development build for its first hour (96 minutes for 11d4d3b, before the trim). `signoff` refuses `--record` together with `--release`, so a release is a second run in the same build, after the record is committed:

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
| `bench/` | benches of the readback and of the repairs, beside the locked testbench |
| `tb/` | self-checking testbench, a locked copy |
| `model/` | reference model and its tests |
| `constraints/` | SDC by mode, arranged by clock and interface |
| `flow/` | Yosys and OpenROAD scripts by stage, settings in `flow/settings.mk`; `flow/eco/` holds the edits of the ECO planned for release 1.2 (run at d2aa1b9) |
| `eco/` | the readback patch and constraints of that ECO (run at d2aa1b9) |
| `scripts/` | own checks and small scripts that the flow calls |
| `tests/` | inputs of the own checks and benches; `tests/cases/` holds vector sets, the interface probe and the bad hand-off SDCs |
| `models/` | simulation models of the two SRAM macros |
| `signoff/` | the locked limits, the configuration of the design (`sumbawa_dbe.toml`), that of the release 1.2 ECO (`sumbawa_dbe_eco.toml`), the tables that both share, and `pending` |
| `doc/` | interface, plan, design review, integration notes |
| `runs/` | run records, their table and the layout pictures |
