# Sumbawa-DBE

Sumbawa-DBE is a sideband-separating VLBI subband back end for one coarse channel of a receiver's IF. It takes the I and Q streams at 75 MS/s, forms the upper and lower sidebands with a calibrated complex coefficient, rotates each by its own fringe NCO, resamples both to 64 MS/s in a 64-phase polyphase filter, requantizes to two bits against thresholds that magnitude histograms reset every millisecond, and hands packed words to the formatter over a credit interface. Control is AXI4-Lite. It is one flat sky130hd block with eight SRAM macros, and the station back-end chip places eight copies.

![Routed design](runs/routed.png)

The picture shows the routed layout of the clean-checkout run of commit 29abfd9 in `runs/signoff.rst` (met2 blue, met3 green, met4 red, the met5 straps grey, SRAM macros black inside their outlines).

## Status

The design is **not signed off**, and release 1.0 has not been made. `make signoff` ran from a clean clone of commit 29abfd9 beside the project's checkout and was finished from commit fdff80a in the same clone, after its first pass stopped on two faults of the build (`runs/signoff.rst`). Its verdict was SIGNOFF FAIL with 25 checks passed and routing, drc, lvs and parasitics failed. All four come from one cause: the ECO's detailed route, which added one buffer, rewired ten clock trunk nets near the south edge that it was not given and left them open, with 16 minimum-area shapes on them, while it reported no violation. The routed database before the ECO passes the same routing check. Commit b0dc888 makes the ECO stage reject such a route. Run again on this run's routed database it rejected the ECO (58 nets rewired, clock trunks among them), but no whole run has checked it yet. Timing met in every mode at every corner (setup +0.463 ns, hold +0.026 ns in shift), and clocks, electrical, antenna, power and IR drop passed. Every own check passed on the final netlist and layout.

The misses of the previous clean-checkout run (`runs/signoff_fae96df.rst`) were each fixed at their cause (`runs/closure.rst`): the controllers' clock edges, slew and capacitance, npc.2, the ECO's stop on a pin without access point, clk_sub skew, the scan outputs unknown after reset and the hold margin in shift.

**RTL freeze** is declared at commit 75f54c7: no file under `rtl/`, and no line of `design.json`, has changed since.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput, smaller sideband | at least 64 subband samples per 75 inputs | 64 | sign-off goal, `runs/signoff.rst` |
| Testbench, 12 runs and the test-mode bench | all pass | pass, also on the synthesized and final netlists (gatesim) | `runs/signoff.rst` |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30 and 19 of 20 (29 and 18 by the design's own bench); the survivor is proven equivalent at the ports | `runs/signoff.rst`, `tests/cases/mutant109/prove.sh` |
| Coverage | 90% lines and branches | 98.5% lines, 98.3% branches (97.2% and 96.0% by the design's own bench) | `runs/signoff.rst`, CI |
| Cells | about 38,000 placed | 36,904 synthesized (333,805 um², macros 1,713,352 um²), 42,798 placed | `runs/signoff.rst` |
| Outline at RTL freeze | die area at most 4,543,000 um² | die 3003.80 x 1512.32 um (4,542,707 um²), core 2983.56 x 1490.56 um (2.002:1) | `runs/signoff.rst` |
| Starting utilization | 46% | 46.03% (49.2% placed, taps and macros included) | `runs/signoff.rst` |
| Setup, clk_samp 13.333 ns (worst clock) | slack of 0 or more | +0.463 ns at ss_100C_1v60 (func and capture) | `runs/signoff.rst` |
| Hold, fast corner | slack of 0 or more | +0.115 ns (func), +0.115 ns (capture), +0.026 ns (shift) | `runs/signoff.rst` |
| Port budgets (6.0, 13.3, 6.25 ns) | as specified, in func and capture | met; `sdc` and `constrained` pass | `runs/signoff.rst` |
| Clock edges at the registers | 150 ps or less at typical | 148 ps worst | `runs/signoff.rst` |
| Slew and capacitance | Liberty and SDC limits | no pin over | `runs/signoff.rst` |
| DRC | clean | 16 minimum-area shapes on trunk nets that the ECO rewired (miss) | `runs/signoff.rst` |
| Routing and LVS | clean, no open | 10 trunk nets open after the ECO (miss) | `runs/signoff.rst` |
| Antennas | clean | clean | `runs/signoff.rst` |
| Signals on met1 to met4, grid on met4 and met5 | as specified | no signal wire on met5 | `runs/signoff.rst` |
| Static IR drop per rail | 3% or less | 0.10% at 139.8 mW (power and drop are estimates, typical-only SRAM view) | `runs/signoff.rst` |
| Clock skew within clk_samp and clk_sub | 0.6 ns or less | clk_samp 0.470 ns, clk_sub 0.486 ns | `runs/signoff.rst` |
| Insertion delay, every mode | 3.5 ns or less | 2.916 ns worst (func and capture), 2.728 ns (shift) | `runs/signoff.rst` |
| Capture insertion against functional | within 0.2 ns | 0.000 ns | `runs/signoff.rst` |
| Clock controller simulation | two full-width pulses per trigger, none while shifting | passes on the final netlist with zero delay and with the layout's delays at the slow and fast corners, 8 seeds of 39 triggers each | `runs/signoff.rst`, `runs/own_checks.rst` |
| Four-state reset simulation | no control output or clock unknown after reset | passes, every scan output known too | `runs/signoff.rst` |
| Scan chains | eight, equal within one flop | eight of 592 or 593 flops, two lockup latches; flush passes on the final netlist | `runs/signoff.rst` |

The figures come from the clean-checkout run of 29abfd9, finished at fdff80a, and its clock report read an extraction in which the ten open trunk nets carry partial parasitics. `runs/index.rst` lists every run with its commit.

### Closed

- Interface specification, plan, design review and integration notes in `doc/`.
- Bit-exact reference model (`model/`) with its tests and a vector set that the testbench plays.
- The full RTL, every unit of the plan, with `TAPS` = 2, frozen at 75f54c7.
- Self-checking testbench of twelve runs and a test-mode bench; coverage in CI.
- Constraints for the three modes; the flow from synthesis to the GDS with scan chains, the designed clock trunk balanced again on global routes, hold repair in every mode, macro input buffering, antenna repair, an ECO stage, extraction and the hand-off views; `make signoff`.
- The misses of the fae96df run: clock edges at the controllers, slew and capacitance, npc.2, clk_sub skew, scan outputs after reset, the ECO's stop on a pin without access point (`runs/closure.rst`).
- Own checks, each seen to fail on a bad input (`runs/own_checks.rst`), with the clock controller simulation also run with the layout's delays. Each bad input is listed as a `[[fault]]` that a release run plants; none has planted them yet.
- Hand-off views from a clean checkout: a timing model of each mode at each corner, the abstract, the SDCs and the pin table (`doc/integration.rst`).

### Open

- The routing, lvs, parasitics and drc misses of the ECO's route. The fix (b0dc888) rejects such an ECO, which would leave one slew pin of the routed database over its limit (1.53 ns against 1.5 ns on the flow's extraction, slowed by a diode of the routed antenna repair). That pin needs a fix before routing, or an ECO route that keeps the other wires.
- Release 1.0 and its tag: a release run (`signoff run --release`, which plants the faults) must follow a run with `--record` whose record is committed, and no such pair has run on a passing layout.
- Hold in shift is +0.026 ns at the fast corner. Only the clock-tree stage repairs hold in the test modes.
- The subband logic is placed away from its macros (269 macro inputs buffered at the pin). A fence for it made routing worse (`runs/placement_fence.rst`), and timing-driven placement was not tried.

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

It builds every stage to the GDS, extracts the parasitics and writes the hand-off views, then runs `signoff run signoff/sumbawa_dbe.toml` (every group, every mode, all corners, into `build/signoff/full/`) and the own checks on the final layout (`make own-final`) side by side. The own checks are the clock controller simulation with zero delay and with the layout's delays at both corners, the four-state and scan shift simulations of the final netlist, the clock report on the extracted layout, and the floorplan and scan check of the stitched placement. Both parts run to the end even when the other fails, and the target fails if either does. From a clean checkout it takes about three and a half hours on 15 cores. `signoff` refuses `--record` together with `--release`, so a release is a second run, `make signoff SIGNOFF_ARGS=--release`, after the record is committed.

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
| Constraints of each mode | `views/func.sdc`, `views/shift.sdc`, `views/capture.sdc` and the files they read |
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
| `tests/` | inputs of the own checks; `tests/cases/` holds the model's vector set |
| `models/` | simulation models of the two SRAM macros |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | interface, plan, design review, integration notes |
| `runs/` | run records, their table and the layout picture |
