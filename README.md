# Sumbawa-DBE

Sumbawa-DBE is a sideband-separating VLBI subband back end for one coarse channel of a receiver's IF. It takes the I and Q streams at 75 MS/s, forms the upper and lower sidebands with a calibrated complex coefficient, rotates each by its own fringe NCO, resamples both to 64 MS/s in a 64-phase polyphase filter, requantizes to two bits against thresholds that magnitude histograms reset every millisecond, and hands packed words to the formatter over a credit interface. Control is AXI4-Lite. It is one flat sky130hd block with eight SRAM macros, and the station back-end chip places eight copies.

![Placed design](runs/placed.png)

The picture shows the detailed-placed design of the run in `runs/placement_repair.rst`: macros hatched, cells coloured by unit (sample path blue, crossing FIFO orange, subband path green, control red, repair buffers purple).

## Status

The design is **not signed off**. The full-size design is synthesized, placed on the designed floorplan with scan chains stitched, and has a trial clock tree with the designed trunk that meets every clock target and setup and hold at placement. A routed trial reached zero router violations and a GDS (`runs/route_trial.rst`), with 34 antenna nets left. The sign-off of the layout is not done yet, so no `signoff run` of the whole configuration has been made. RTL freeze is not declared.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput, smaller sideband | at least 64 subband samples per 75 inputs | 64 | bench run `test=workload`, commit of this README |
| Testbench, 12 runs | all pass | 12 of 12 pass, 73 s with the build | `signoff run --only lock,design,bench` |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30 and 19 of 20; the survivor changes no port in a two-state run | `signoff run --only mutants` |
| Coverage | 90% lines and branches | met | `signoff run --only coverage` |
| Placed cells | about 38,000 | 38,762 (plus 36,474 taps) | `runs/placement_repair.rst` |
| Core aspect | 2:1 | 2983.56 x 1490.56 um (2.002) | `runs/placement_repair.rst` |
| Starting utilization | 46% | 46.03% | `runs/placement_repair.rst` |
| Setup, clk_samp 13.333 ns | slack of 0 or more | +0.052 ns after the clock tree (-0.063 ns after placement, ideal clocks) | `runs/clock_tree.rst` |
| Setup, clk_sub 15.625 ns | slack of 0 or more | +1.343 ns after the clock tree | `runs/clock_tree.rst` |
| Setup, aclk 26.666 ns | slack of 0 or more | +2.058 ns after the clock tree | `runs/clock_tree.rst` |
| Hold, fast corner | slack of 0 or more | +0.050 ns after the clock tree | `runs/clock_tree.rst` |
| Port budgets (6.0, 13.3, 6.25 ns) | as specified | in the SDC; early sign-off `sdc` and `constrained` pass | `signoff run --early` |
| Clock skew within clk_samp and clk_sub | 0.6 ns or less | 0.194 and 0.247 ns at placement | `runs/clock_tree.rst`, `scripts/clock_report.tcl` |
| Insertion delay, every mode | 3.5 ns or less | 3.137 ns worst (shift) at placement | `runs/clock_tree.rst`, `scripts/clock_report.tcl` |
| Capture insertion against functional | within 0.2 ns | 0.000 ns (same cells) | `runs/clock_tree.rst` |
| Signals on met1 to met4, grid on met4 and met5 | as specified | routed trial: no signal wire on met5 | `runs/route_trial.rst` |
| Static IR drop per rail | 3% or less | not run | open |
| Clock controller simulation | two full-width pulses per trigger, none while shifting | passes on RTL and on the synthesized netlist; final netlist open | `scripts/occ_sim.sh` |
| Scan chains | eight, equal within one flop | eight of 592 or 593 flops, two lockup latches, flush passes | `scripts/scan_sim.sh` |

The figures come from runs at the commits that `runs/index.rst` gives. Timing and clock figures use placement parasitics, so they are trial figures, not sign-off ones.

### Closed

- Interface specification, plan, design review and integration notes in `doc/`.
- Bit-exact reference model (`model/`) with its tests and a vector set that the testbench plays.
- The full RTL, every unit of the plan, with `TAPS` = 2 (the accepted value nearest the planned cell count, see `runs/placement_first.rst`).
- Self-checking testbench of twelve runs, including each reset alone in mid-traffic and the cases of the design review.
- Constraints for the three modes, and the flow from synthesis through detailed placement with scan chains.
- A trial clock tree with the designed trunk, within the insertion, skew and capture targets at placement (`runs/clock_tree.rst`).
- Own checks: clock controller simulation, four-state reset simulation, scan shift simulation and the floorplan check, each seen to fail on a bad input (`runs/own_checks.rst`).

### Open

- A full route and finish from the flow's own build, the antenna repair after detailed routing, and the hand-off views (LEF, Liberty, SPEF, SDC). `make signoff` does not exist yet.
- Clock figures after routing and extraction.
- Sign-off of timing, layout and decks in every mode at both corners; insertion delay, skew and IR drop.
- Global placement is not timing-driven, and the subband logic is placed far from its macros.
- The netlist simulations on the final netlist, which does not exist yet.

## Using the repository

The test command, which CI runs, is:

    make ci

It runs the model tests, `signoff run signoff/sumbawa_dbe.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks (no unconstrained endpoint, no constraint that matches nothing, legal macros, connected supplies) and the floorplan and scan check, `signoff run --early` on the stitched placement, and the clock controller and four-state simulations. It takes about 15 minutes on 15 cores.

The whole sign-off is:

    make signoff

It builds every stage to the GDS, extracts the parasitics and writes the hand-off views, then runs `signoff run signoff/sumbawa_dbe.toml` (every group, every mode, both corners, into `build/signoff/full/`) and the own checks on the final layout (`make own-final`: clock controller, four-state and scan shift simulations of the final netlist, the clock report on the extracted layout, and the floorplan and scan check). Both parts run even when the other fails, and the target fails if either does. From a clean checkout it takes several hours on 15 cores.

Stage targets: `make synth`, `make floorplan`, `make place` (through detailed placement and the timing report), `make cts` and `make clock-report`, `make global_route`, `make route`, `make eco`, `make finish` (fill, DEF, netlist and GDS), `make spef` and `make views-handoff`. Each stage writes its database under `build/flow/` and reruns only when the content of its inputs changes.

| Hand-off view | File under `build/flow/` |
|---|---|
| Layout | `6_final.gds`, `6_final.def`, `6_final.odb` |
| Netlist (no fill, decap or taps) | `6_final.v` |
| Parasitics, slow (max RC) and fast (min RC) | `6_final_slow.spef`, `6_final_fast.spef` |
| Timing models of the functional mode | `views/sumbawa_dbe_slow.lib`, `views/sumbawa_dbe_fast.lib` |
| Abstract | `views/sumbawa_dbe.lef` |
| Constraints | `constraints/func.sdc`, `shift.sdc`, `capture.sdc` in the repository |

Tools the project needs, all found on the PATH: `signoff` (the project's sign-off; only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, Python 3 with pytest, KLayout (the GDS) with its Python module (the pictures), and SymbiYosys for the proof of mutant 109 (`tests/cases/mutant109/prove.sh`). The PDK is sky130A with sky130_fd_sc_hd and sky130_sram_macros under `$PDK_ROOT`, and the kit views of OpenROAD-flow-scripts' sky130hd platform under `$FLOW_HOME`.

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
