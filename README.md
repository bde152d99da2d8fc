# Sumbawa-DBE

Sumbawa-DBE is a sideband-separating VLBI subband back end for one coarse channel of a receiver's IF. It takes the I and Q streams at 75 MS/s, forms the upper and lower sidebands with a calibrated complex coefficient, rotates each by its own fringe NCO, resamples both to 64 MS/s in a 64-phase polyphase filter, requantizes to two bits against thresholds that magnitude histograms reset every millisecond, and hands packed words to the formatter over a credit interface. Control is AXI4-Lite. It is one flat sky130hd block with eight SRAM macros, and the station back-end chip places eight copies.

![Routed design](runs/routed.png)

The picture shows the routed layout of release 1.1, from the clean-checkout run of commit 602ecd0 in `runs/signoff.rst` (met2 blue, met3 green, met4 red, the met5 straps grey, SRAM macros black inside their outlines). Bank 1 stands under bank 0 in column 1, the middle row is mirrored so that every pair of write ports faces the channel between the rows, and column 2 holds the resampler. `runs/routed_9ea1d78.png` shows release 1.0.

## Status

**Release 1.1 is not signed off.** `make signoff THREADS=9 SIGNOFF_ARGS="--record -j 12"` ran from a fresh clone of commit 895d6f5 beside the project's checkout, and, after its ECO stage stopped, again in the same clone at commit 602ecd0, which changed only that stage and rebuilt nothing before it. It ended `SIGNOFF FAIL sumbawa_dbe (not signed off): 28 passed; failed: goals`: every locked limit and every check passed, and so did every own check on the final netlist and layout, but the power goal of release 1.1 was missed (136.35 mW against 135.0 mW). Three attempts took power down from 140.05 mW, and the goal now stands in `signoff/pending` with its cause, so a run ends SIGNOFF OPEN and no release run can pass. Release 1.1 is therefore not tagged. `runs/signoff.rst` records the run. With the record committed (3e34a5e), the same build ran `make signoff THREADS=9 SIGNOFF_ARGS="--release -j 12" SIGNOFF_OUT=build/signoff/release`, which rebuilt no stage, planted all seven `[[fault]]` entries and caught each, compared the figures with the record, and ended `SIGNOFF FAIL sumbawa_dbe (not signed off): 30 passed; failed: goals`, on power alone, with every own check passing again.

Release 1.0 (commit d0118cf, tag `v1.0`, `runs/signoff_9ea1d78.rst`) stays the signed-off release, and its tag holds every file that built it.

The SRAM macros have typical-corner views only, so the timing of paths through them, the power and the IR drop are estimates (`doc/integration.rst`).

**RTL freeze** is declared at commit 75f54c7: no file under `rtl/`, and no line of `design.json`, has changed since. The testbench (`tb/`) and the model's vectors (`tests/cases/model/`) are locked copies.

### Release 1.1 against release 1.0

Release 1.1 keeps the RTL, the outline and every limit of release 1.0 and changes the placement: the macro plan, the pin-edge blockages, the registers on macro pins, the scan order, the leaf clock buffers and the repairs at global route (`runs/placement_dataflow.rst`). Its goals are `[[goal]]` entries of `signoff/sumbawa_dbe.toml`, except the two own figures, which `scripts/layout_figures.tcl` measures on the final layout.

| Figure | Release 1.0 (run of 9ea1d78) | Release 1.1 target | Release 1.1 (run of 602ecd0) | Result |
|---|---|---|---|---|
| Power on the sustained workload (estimate, typical-only SRAM view) | 140.05 mW | 135.0 mW or less | 136.35 mW | missed, pending |
| Routed wire | 1,937,828 um | 1,745,000 um or less | 1,712,586 um | met |
| Macro inputs buffered beside the pin (own figure) | 269 | 60 or fewer | 17 | met |
| Nets over 600 um with ten diodes or more (own figure) | 59 | 20 or fewer | 8 | met |
| Setup slack, slow corner, every mode | +0.418 ns | +0.2 ns or more | +0.388 ns | met |
| Hold slack, fast corner, every mode | +0.094 ns | +0.05 ns or more | +0.097 ns | met |

| Figure | Release 1.0 (run of 9ea1d78) | Release 1.1 (run of 602ecd0) |
|---|---|---|
| Clock network power | 15.11 mW | 12.12 mW |
| Wire capacitance, typical corner | 311.8 pF | 280.1 pF |
| Placed cells, cell area | 42,375, 430,764 um² | 40,916, 414,335 um² |
| Antenna diodes | 2,097 | 1,269 |
| Scan chains between flops | 146.7 mm | 73.2 mm |
| Clock edge at the registers, worst at typical | 140 ps | 146 ps |
| Skew clk_samp, clk_sub | 0.215 ns, 0.289 ns | 0.266 ns, 0.280 ns |
| Insertion delay, worst | 2.841 ns (shift) | 2.734 ns (shift) |
| Static IR drop, VPWR | 0.10% | 0.10% |
| Detailed route | 2,066 s | 1,273 s |

### Specification targets

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput, smaller sideband | at least 64 subband samples per 75 inputs | 64 | sign-off goal, `runs/signoff.rst` (602ecd0) |
| Testbench, 12 runs and the test-mode bench | all pass | pass, also on the synthesized and final netlists (gatesim) | `runs/signoff.rst` (602ecd0) |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30 and 19 of 20 (29 and 18 by the design's own bench); the survivor is proven equivalent at the ports | `runs/signoff.rst` (602ecd0), `tests/cases/mutant109/prove.sh` |
| Coverage | 90% lines and branches | 98.5% lines, 98.3% branches (97.2% and 96.0% by the design's own bench) | `runs/signoff.rst` (602ecd0), CI |
| Cells | about 38,000 placed | 36,904 synthesized (333,805 um², macros 1,713,352 um²), 40,916 placed | `runs/signoff.rst` (602ecd0) |
| Outline at RTL freeze | die area at most 4,543,000 um² | die 3003.80 x 1512.32 um (4,542,707 um²), core 2983.56 x 1490.56 um (2.002:1) | `runs/signoff.rst` (602ecd0) |
| Starting utilization | 46% | 46.03% (48.9% placed, taps and macros included) | `runs/signoff.rst` (602ecd0) |
| Setup, clk_samp 13.333 ns (worst clock) | slack of 0 or more | +0.388 ns at ss_100C_1v60 (func and capture), +4.265 ns (shift) | `runs/signoff.rst` (602ecd0) |
| Hold, fast corner | slack of 0 or more | +0.097 ns in func, capture and shift | `runs/signoff.rst` (602ecd0) |
| Port budgets (6.0, 13.3, 6.25 ns) | as specified, in func and capture | met; `sdc` and `constrained` pass | `runs/signoff.rst` (602ecd0) |
| Clock edges at the registers | 150 ps or less at typical | 146 ps worst | `runs/signoff.rst` (602ecd0) |
| Slew and capacitance | Liberty and SDC limits | no pin over; worst slew 1.362 ns of 1.5 | `runs/signoff.rst` (602ecd0) |
| DRC | clean | clean (density not checked; SRAM macros as the kit's black boxes) | `runs/signoff.rst` (602ecd0) |
| Routing and LVS | clean, no open | clean, 0 router violations | `runs/signoff.rst` (602ecd0) |
| Antennas | clean | clean, 1,269 diodes | `runs/signoff.rst` (602ecd0) |
| Signals on met1 to met4, grid on met4 and met5 | as specified | no signal wire on met5 | `runs/signoff.rst` (602ecd0) |
| Static IR drop per rail | 3% or less | 0.10% at 136.35 mW (power and drop are estimates, typical-only SRAM view) | `runs/signoff.rst` (602ecd0) |
| Clock skew within clk_samp and clk_sub | 0.6 ns or less | clk_samp 0.266 ns, clk_sub 0.280 ns | `runs/signoff.rst` (602ecd0) |
| Insertion delay, every mode | 3.5 ns or less | 2.734 ns worst (shift), 2.631 ns (func and capture) | `runs/signoff.rst` (602ecd0) |
| Capture insertion against functional | within 0.2 ns | 0.000 ns | `runs/signoff.rst` (602ecd0) |
| Clock controller simulation | two full-width pulses per trigger, none while shifting | passes on the final netlist with zero delay and with the layout's delays at the slow and fast corners, 8 seeds of 20 rounds each | `runs/signoff.rst` (602ecd0), `runs/own_checks.rst` |
| Four-state reset simulation | no control output or clock unknown after reset | passes, every scan output known too | `runs/signoff.rst` (602ecd0) |
| Scan chains | eight, equal within one flop | eight of 592 or 593 flops, two lockup latches; flush passes on the final netlist | `runs/signoff.rst` (602ecd0) |

Every figure in these tables comes from the clean-checkout run of commit 602ecd0 (`runs/signoff.rst`), except where another record or run is named. `runs/index.rst` lists every run with its commit.

### Closed

- Interface specification, plan, design review and integration notes in `doc/`.
- Bit-exact reference model (`model/`) with its tests and a vector set that the testbench plays.
- The full RTL, every unit of the plan, with `TAPS` = 2, frozen at 75f54c7.
- Self-checking testbench of twelve runs and a test-mode bench; coverage in CI.
- Constraints for the three modes; the flow from synthesis to the GDS with scan chains, the designed clock trunk balanced again on global routes, hold repair in every mode at the clock tree and at global route, buffering of long nets before antenna repair, an ECO stage that keeps the routed database when its repair, legalization or route cannot finish cleanly, extraction and the hand-off views; `make signoff`.
- Release 1.0 (tag `v1.0`), signed off from the clean-checkout run of 9ea1d78.
- The placement of release 1.1, diagnosed before any change (`runs/placement_dataflow.rst`): bank 1 under bank 0, the middle row mirrored, column 2 kept free, 15 um pin-edge blockages, registers on macro pins fixed beside them during placement, scan chains along the shortest path found, placement density 0.60 and leaf clock trees of `clkbuf_8`. An independent review pass found nine faults in the changed plan; each is fixed or accepted with its reason (`doc/design_review.rst`, section Floorplan of release 1.1).
- Five of the six goals of release 1.1: routed wire, macro input buffers, long nets with many diodes, setup and hold.
- Hold in shift and capture is repaired at global route too, with the routed lengths (+0.097 ns at sign-off in every mode).
- The gap between the global-route estimate and sign-off is explained: it is the estimate along the route guides with the platform's layer values; the flow's own extraction of the routed layout agrees with sign-off within 1 ps (`runs/placement_dataflow.rst`).
- Self-contained hand-off SDCs, one per mode and corner, written with the port delays as numbers measured on the final layout and checked against the project's own SDCs by `make views-handoff` (`runs/handoff_sdc.rst`).
- Own checks, each seen to fail on a bad input (`runs/own_checks.rst`), with the floorplan check holding the plan's macro table and a new check of macro input buffers and long nets with many diodes. Each bad input of the final layout is a `[[fault]]` that a release run plants.

### Open

- **Power goal of release 1.1**: 136.35 mW against 135.0 mW after three attempts (placement, leaf clock buffers, power recovery at global route). The SRAM macros take 90.76 mW and the scan flops 16.5 mW, which the layout does not change; smaller leaf clock buffers would break the 150 ps clock edge limit, which is at 146 ps. It stands in `signoff/pending`, and release 1.1 is not tagged.
- The ECO stage repairs nothing on this layout: its repair stops with RSZ-0074 on nets whose route guides miss the diodes of the routed antenna rounds, and its legalization found no room for one buffer (DPL-0036). The stage keeps the routed database in both cases and says so; in the run of 602ecd0 the routed layout needed no repair.
- The second repair at global route uses the platform's wire values, because `repair_timing` stops with RSZ-2011 on the extraction rules' resistance.
- The global-route estimate of setup stays about 0.34 ns pessimistic against sign-off.
- 14 of the 16 `scan_in` and `scan_out` wires run over 1 mm to the west edge, because the chains are cut from one path wherever a chain is full.
- The USB output buffer reads out at the core top, so its 34 formatter nets run 1.4 mm to the south pins, as in release 1.0.
- Timing-driven global placement is not used: one reweighting took nine minutes and changed neither wire length nor macro distances.
- No own check measures the distance from a macro's read pins to their registers (about 90 um at most at placement).
- The check of the hand-off SDCs needs root and `unshare` to hide the sign-off installation, and fails without them.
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

It builds every stage to the GDS, extracts the parasitics and writes and checks the hand-off views, then runs `signoff run signoff/sumbawa_dbe.toml` (every group, every mode, all corners, into `build/signoff/full/`) and the own checks on the final layout (`make own-final`) side by side. The own checks are the clock controller simulation with zero delay and with the layout's delays at both corners, the four-state and scan shift simulations of the final netlist, the clock report on the extracted layout, the floorplan and scan check of the stitched placement, and the count of macro input buffers and of long nets with ten or more diodes on the final layout. Both parts run to the end even when the other fails, and the target fails if either does. From a clean checkout it took about 75 minutes on 15 cores in the run of 602ecd0 (the flow 45 minutes, the check of the hand-off SDCs 4, the own checks and the sign-off 17 side by side), and the run of 9ea1d78 took an hour and a half. A clean checkout of release 1.0 on another machine of this kind took 3 hours 17 minutes, its detailed route 4,123 s against 2,066 s here, so allow for that. `signoff` refuses `--record` together with `--release`, so a release is a second run in the same build, after the record is committed:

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
| `signoff/` | sign-off configuration, the locked limits, and `pending` with the one open goal |
| `doc/` | interface, plan, design review, integration notes |
| `runs/` | run records, their table and the layout picture |
