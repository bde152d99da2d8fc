# Sumbawa-DBE

Sumbawa-DBE is a sideband-separating VLBI subband back end for one coarse channel of a receiver's IF. It takes the I and Q streams at 75 MS/s, forms the upper and lower sidebands with a calibrated complex coefficient, rotates each by its own fringe NCO, resamples both to 64 MS/s in a 64-phase polyphase filter, requantizes to two bits against thresholds that magnitude histograms reset every millisecond, and hands packed words to the formatter over a credit interface. Control is AXI4-Lite. It is one flat sky130hd block with eight SRAM macros, and the station back-end chip places eight copies.

![Routed design](runs/routed.png)

The picture shows the routed layout of the clean-checkout run in `runs/signoff.rst` (met2 blue, met3 green, met4 red, the met5 straps grey, SRAM macros black inside their outlines).

## Status

The design is **not signed off**. `make signoff` ran once from a clean checkout of commit fae96df (`runs/signoff.rst`): the full flow to the GDS, `signoff run` of every group in the three modes at the slow, typical and fast corners, and the own checks on the final netlist and layout. Its verdict was SIGNOFF FAIL with 25 checks passed, clocks and electrical failed and drc open. Of the own checks, the clock controller and scan shift simulations, insertion delay, capture insertion and the floorplan check passed, and clk_sub skew and the four-state simulation missed. Timing met in every mode at every corner (setup +0.349 ns, hold +0.003 ns), and routing, antenna, lvs, power and IR drop passed. The ECO stage of that run was stopped by hand and its layout is the routed database from before the ECO. The three misses have fixes in commits 59382dd, f7bd38d and 081eca3, which no whole run has checked yet (`signoff/pending` lists each with its figure).

**RTL freeze** is declared at commit 75f54c7: no file under `rtl/`, and no line of `design.json`, has changed since, and the runs of this README found nothing that calls for an RTL change.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput, smaller sideband | at least 64 subband samples per 75 inputs | 64 | sign-off goal, `runs/signoff.rst` |
| Testbench, 12 runs and the test-mode bench | all pass | pass, also on the synthesized and final netlists (gatesim) | `runs/signoff.rst` |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30 and 19 of 20; the survivor is proven equivalent at the ports | `runs/signoff.rst`, `tests/cases/mutant109/prove.sh` |
| Coverage | 90% lines and branches | 98.5% lines, 98.3% branches | `runs/signoff.rst`, CI |
| Synthesized cells | about 38,000 placed | 36,904 synthesized (333,805 um², macros 1,713,352 um²), 42,497 placed | `runs/signoff.rst` |
| Core aspect | 2:1 | core 2983.56 x 1490.56 um (2.002), die 3003.80 x 1512.32 um | `runs/signoff.rst` |
| Starting utilization | 46% | 46.03% (49.1% placed, taps and macros included) | `runs/signoff.rst` |
| Setup, clk_samp 13.333 ns (worst clock) | slack of 0 or more | +0.349 ns at ss_100C_1v60 (func and capture) | `runs/signoff.rst` |
| Hold, fast corner | slack of 0 or more | +0.046 ns (func), +0.042 ns (capture), +0.003 ns (shift) | `runs/signoff.rst` |
| Port budgets (6.0, 13.3, 6.25 ns) | as specified | met; `sdc` and `constrained` pass | `runs/signoff.rst` |
| Clock edges at the registers | 150 ps or less at typical | 179 ps at 22 controller registers (miss; fix in 081eca3 not yet run) | `runs/signoff.rst` |
| Slew and capacitance | Liberty and SDC limits | 49 slew and 7 capacitance pins over (miss; fix in f7bd38d not yet run) | `runs/signoff.rst` |
| DRC | clean | npc.2 in 22 places (miss; fix in 59382dd not yet run) | `runs/signoff.rst` |
| Routing, antennas, LVS | clean | clean | `runs/signoff.rst` |
| Signals on met1 to met4, grid on met4 and met5 | as specified | no signal wire on met5 | `runs/signoff.rst` |
| Static IR drop per rail | 3% or less | 0.10% (VPWR), 0.08% (VGND) at 139.8 mW | `runs/signoff.rst` |
| Clock skew within clk_samp and clk_sub | 0.6 ns or less | clk_samp 0.202 ns; clk_sub 0.815 ns (miss, at an SRAM clock pin) | `runs/own_checks.rst` |
| Insertion delay, every mode | 3.5 ns or less | 3.352 ns worst (shift), 3.235 ns (func and capture) | `runs/own_checks.rst` |
| Capture insertion against functional | within 0.2 ns | 0.000 ns | `runs/own_checks.rst` |
| Clock controller simulation | two full-width pulses per trigger, none while shifting | passes on the final netlist, 8 seeds of 39 triggers | `runs/own_checks.rst` |
| Four-state reset simulation | no control output or clock unknown after reset | controls and clocks known; `scan_out[2]` and `scan_out[6]` unknown (miss) | `runs/own_checks.rst` |
| Scan chains | eight, equal within one flop | eight of 592 or 593 flops, two lockup latches; flush passes on the final netlist | `runs/own_checks.rst` |

Figures come from the clean-checkout run at fae96df unless the row says otherwise. `runs/index.rst` lists every run with its commit.

### Closed

- Interface specification, plan, design review and integration notes in `doc/`.
- Bit-exact reference model (`model/`) with its tests and a vector set that the testbench plays.
- The full RTL, every unit of the plan, with `TAPS` = 2, frozen at 75f54c7.
- Self-checking testbench of twelve runs and a test-mode bench; coverage in CI.
- Constraints for the three modes; the flow from synthesis to the GDS with scan chains, the designed clock trunk, macro input buffering, antenna repair, an ECO stage, extraction and the hand-off views; `make signoff`.
- Own checks, each seen to fail on a bad input (`runs/own_checks.rst`).

### Open

- The clocks, electrical and drc misses of the clean-checkout run. Their fixes are committed, but no whole run has checked them.
- Two misses of the own checks on the final layout: clk_sub skew of 0.815 ns (limit 0.6), set by the late SRAM clock pins, and two scan outputs unknown after reset, since two chains end on data flops without reset.
- The ECO stage has not yet completed a clean route on the real design. In each of three runs its router stopped on a reset pin without an access point (DRT-1231) and did not converge after the retry. The stage now keeps the routed database from before it in that case, but no run has taken that path to the end, and holding the reset nets (commit 997fa3f) did not prevent the stop in a development run.
- Hold slack in shift mode is +0.003 ns at the fast corner, with no margin.
- Global placement is not timing-driven, and the subband logic is placed far from its macros, so 270 macro inputs need a buffer at the pin.

## Using the repository

The test command, which CI runs, is:

    make ci

It runs the model tests, `signoff run signoff/sumbawa_dbe.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks (no unconstrained endpoint, no constraint that matches nothing, legal macros, connected supplies) and the floorplan and scan check, `signoff run --early` on the stitched placement, and the clock controller and four-state simulations. It takes about 15 minutes on 15 cores.

The whole sign-off is:

    make signoff

It builds every stage to the GDS, extracts the parasitics and writes the hand-off views, then runs `signoff run signoff/sumbawa_dbe.toml` (every group, every mode, both corners, into `build/signoff/full/`) and the own checks on the final layout (`make own-final`: clock controller, four-state and scan shift simulations of the final netlist, the clock report on the extracted layout, and the floorplan and scan check of the stitched placement). Both parts run even when the other fails, and the target fails if either does. From a clean checkout it takes several hours on 15 cores.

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
