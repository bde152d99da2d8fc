# Sumbawa-DBE

Sumbawa-DBE is a sideband-separating VLBI subband back end for one coarse channel of a receiver's IF. It takes the I and Q streams at 75 MS/s, forms the upper and lower sidebands with a calibrated complex coefficient, rotates each by its own fringe NCO, resamples both to 64 MS/s in a 64-phase polyphase filter, requantizes to two bits against thresholds that magnitude histograms reset every millisecond, and hands packed words to the formatter over a credit interface. Control is AXI4-Lite. It is one flat sky130hd block with eight SRAM macros, and the station back-end chip places eight copies.

![Routed design](runs/routed.png)

The picture shows the routed layout of release 1.0, from the clean-checkout run of commit 9ea1d78 in `runs/signoff.rst` (met2 blue, met3 green, met4 red, the met5 straps grey, SRAM macros black inside their outlines).

## Status

**Signed off.** `make signoff THREADS=9 SIGNOFF_ARGS="--record -j 12"` ran from a fresh clone of commit 9ea1d78 beside the project's checkout, with no step run outside make, and ended `SIGNOFF PASS sumbawa_dbe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`. Every own check passed on its final netlist and layout (`runs/signoff.rst`). Release 1.0 is commit d0118cf, tagged `v1.0`: the same build, with the record committed, ran `make signoff THREADS=9 SIGNOFF_ARGS="--release -j 12" SIGNOFF_OUT=build/signoff/release`, which rebuilt no stage, planted the seven `[[fault]]` entries of the own checks, compared the figures with the record and ended `SIGNOFF PASS sumbawa_dbe: 31 passed; not applicable: frozen, rebuilt, levels`, with every own check passing again (`runs/signoff.rst`, section Release run). The commits after d0118cf change only documents and run records.

The SRAM macros have typical-corner views only, so the timing of paths through them, the power and the IR drop are estimates (`doc/integration.rst`).

**RTL freeze** is declared at commit 75f54c7: no file under `rtl/`, and no line of `design.json`, has changed since.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput, smaller sideband | at least 64 subband samples per 75 inputs | 64 | sign-off goal, `runs/signoff.rst` (9ea1d78) |
| Testbench, 12 runs and the test-mode bench | all pass | pass, also on the synthesized and final netlists (gatesim) | `runs/signoff.rst` (9ea1d78) |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30 and 19 of 20 (29 and 18 by the design's own bench); the survivor is proven equivalent at the ports | `runs/signoff.rst` (9ea1d78), `tests/cases/mutant109/prove.sh` |
| Coverage | 90% lines and branches | 98.5% lines, 98.3% branches (97.2% and 96.0% by the design's own bench) | `runs/signoff.rst` (9ea1d78), CI |
| Cells | about 38,000 placed | 36,904 synthesized (333,805 um², macros 1,713,352 um²), 42,375 placed | `runs/signoff.rst` (9ea1d78) |
| Outline at RTL freeze | die area at most 4,543,000 um² | die 3003.80 x 1512.32 um (4,542,707 um²), core 2983.56 x 1490.56 um (2.002:1) | `runs/signoff.rst` (9ea1d78) |
| Starting utilization | 46% | 46.03% (49.2% placed, taps and macros included) | `runs/signoff.rst` (9ea1d78) |
| Setup, clk_samp 13.333 ns (worst clock) | slack of 0 or more | +0.418 ns at ss_100C_1v60 (func and capture), +8.702 ns (shift) | `runs/signoff.rst` (9ea1d78) |
| Hold, fast corner | slack of 0 or more | +0.103 ns (func), +0.103 ns (capture), +0.094 ns (shift) | `runs/signoff.rst` (9ea1d78) |
| Port budgets (6.0, 13.3, 6.25 ns) | as specified, in func and capture | met; `sdc` and `constrained` pass | `runs/signoff.rst` (9ea1d78) |
| Clock edges at the registers | 150 ps or less at typical | 140 ps worst | `runs/signoff.rst` (9ea1d78) |
| Slew and capacitance | Liberty and SDC limits | no pin over; worst slew 0.858 ns of 1.5 | `runs/signoff.rst` (9ea1d78) |
| DRC | clean | clean (density not checked; SRAM macros as the kit's black boxes) | `runs/signoff.rst` (9ea1d78) |
| Routing and LVS | clean, no open | clean, 0 router violations | `runs/signoff.rst` (9ea1d78) |
| Antennas | clean | clean, 2,097 diodes | `runs/signoff.rst` (9ea1d78) |
| Signals on met1 to met4, grid on met4 and met5 | as specified | no signal wire on met5 | `runs/signoff.rst` (9ea1d78) |
| Static IR drop per rail | 3% or less | 0.10% at 140.1 mW (power and drop are estimates, typical-only SRAM view) | `runs/signoff.rst` (9ea1d78) |
| Clock skew within clk_samp and clk_sub | 0.6 ns or less | clk_samp 0.215 ns, clk_sub 0.289 ns | `runs/signoff.rst` (9ea1d78) |
| Insertion delay, every mode | 3.5 ns or less | 2.841 ns worst (shift), 2.719 ns (func and capture) | `runs/signoff.rst` (9ea1d78) |
| Capture insertion against functional | within 0.2 ns | 0.000 ns | `runs/signoff.rst` (9ea1d78) |
| Clock controller simulation | two full-width pulses per trigger, none while shifting | passes on the final netlist with zero delay and with the layout's delays at the slow and fast corners, 8 seeds of 20 rounds each | `runs/signoff.rst` (9ea1d78), `runs/own_checks.rst` |
| Four-state reset simulation | no control output or clock unknown after reset | passes, every scan output known too | `runs/signoff.rst` (9ea1d78) |
| Scan chains | eight, equal within one flop | eight of 592 or 593 flops, two lockup latches; flush passes on the final netlist | `runs/signoff.rst` (9ea1d78) |

Every figure in the table comes from the clean-checkout run of commit 9ea1d78 (`runs/signoff.rst`), except where another record is named. `runs/index.rst` lists every run with its commit.

### Closed

- Interface specification, plan, design review and integration notes in `doc/`.
- Bit-exact reference model (`model/`) with its tests and a vector set that the testbench plays.
- The full RTL, every unit of the plan, with `TAPS` = 2, frozen at 75f54c7.
- Self-checking testbench of twelve runs and a test-mode bench; coverage in CI.
- Constraints for the three modes; the flow from synthesis to the GDS with scan chains, the designed clock trunk balanced again on global routes, hold repair in every mode, wire resistance of each corner's extraction rules at global route, buffering of long nets before antenna repair, macro input buffering, an ECO stage that rejects a route which touches other nets, extraction and the hand-off views; `make signoff`.
- Every miss of the clean-checkout runs of fae96df, 29abfd9 and 32d9b61, each fixed at its cause (`runs/closure.rst`): the controllers' clock edges, slew and capacitance, npc.2, the ECO's stop on a pin without access point and its rewiring of clock trunks, clk_sub skew, scan outputs after reset, hold margin in shift, the slew pin that the platform's wire resistance hid, and an antenna net that diodes could not cure.
- Own checks, each seen to fail on a bad input (`runs/own_checks.rst`), with the clock controller simulation also run with the layout's delays. Each bad input is a `[[fault]]` that a release run plants.
- Hand-off views from a clean checkout: a timing model of each mode at each corner, the abstract, the SDCs and the pin table (`doc/integration.rst`).
- Release 1.0 (tag `v1.0`).

### Open

These do not fail a check, and are listed as known weaknesses:

- The subband logic is placed away from its macros (269 macro inputs buffered at the pin). A fence for it made routing worse (`runs/placement_fence.rst`), and timing-driven placement was not tried.
- Hold in `shift` and `capture` is repaired only at the clock-tree stage (margin 0.1 ns); the global-route repair and the ECO repair hold in `func` only. Sign-off gives +0.094 ns in shift.
- The corners' wire resistance from the extraction rules is used only in the last repair at global route, not in placement, the clock tree or the tap balancing.
- The ECO's detailed route still rewires nets that it was not given; the stage rejects such a route rather than curing it. In the signed run it made no edits.
- 59 nets over 600 um still carry ten diodes or more (55 at most, on a two-pin net of 925 um).
- The SRAM views are typical only; timing through the macros, power and IR drop are estimates.

## Tools

Tools the project needs, all found on the PATH:

- `signoff`, the project's sign-off; only SIGNOFF PASS is signed off.
- Yosys with read_slang, OpenROAD and OpenSTA, Verilator and Icarus Verilog.
- Python 3 with pytest, KLayout with its Python module (the GDS and the pictures), and SymbiYosys for the proof of mutant 109 (`tests/cases/mutant109/prove.sh`).

The PDK is sky130A with sky130_fd_sc_hd and sky130_sram_macros under `$PDK_ROOT`, and the kit views of OpenROAD-flow-scripts' sky130hd platform under `$FLOW_HOME`.

## Rebuilding

The test command, which CI runs, is:

    make ci

It runs the model tests, `signoff run signoff/sumbawa_dbe.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks (no unconstrained endpoint, no constraint that matches nothing, legal macros, connected supplies) and the floorplan and scan check, `signoff run --early` on the stitched placement, and the clock controller and four-state simulations. It takes about 12 minutes on 15 cores.

The whole sign-off is:

    make signoff THREADS=9 SIGNOFF_ARGS="--record -j 12"

It builds every stage to the GDS, extracts the parasitics and writes the hand-off views, then runs `signoff run signoff/sumbawa_dbe.toml` (every group, every mode, all corners, into `build/signoff/full/`) and the own checks on the final layout (`make own-final`) side by side. The own checks are the clock controller simulation with zero delay and with the layout's delays at both corners, the four-state and scan shift simulations of the final netlist, the clock report on the extracted layout, and the floorplan and scan check of the stitched placement. Both parts run to the end even when the other fails, and the target fails if either does. From a clean checkout it took an hour and a half on 15 cores (run of 9ea1d78: the flow 62 minutes, the sign-off 29). `signoff` refuses `--record` together with `--release`, so a release is a second run in the same build, after the record is committed:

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
| `tb/` | self-checking testbench |
| `model/` | reference model and its tests |
| `constraints/` | SDC by mode, arranged by clock and interface |
| `flow/` | Yosys and OpenROAD scripts by stage, settings in `flow/settings.mk` |
| `scripts/` | own checks and small scripts that the flow calls |
| `tests/` | inputs of the own checks; `tests/cases/` holds the model's vector set and the bad hand-off SDCs |
| `models/` | simulation models of the two SRAM macros |
| `signoff/` | sign-off configuration and the locked limits (no pending list: nothing is open at sign-off) |
| `doc/` | interface, plan, design review, integration notes |
| `runs/` | run records, their table and the layout picture |
