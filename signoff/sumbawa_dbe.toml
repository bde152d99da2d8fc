include = ["signoff/sumbawa_dbe.limits.toml", "signoff/sumbawa_dbe.common.toml"]
design = "design.json"

[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

# Crossings of the threshold readback
[[crossing]]
scheme = "synchroniser"
from = ["u_subband_path.threshold_toggle*"]
reason = "the toggle that flips at each load of a threshold, into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_subband_path.u_histogram_*.threshold*"]
reason = "thresholds in use, taken at the aclk edge after the synchronized toggle shows a flip, three aclk edges after the toggle, and held for at least 264 subband samples"

# Test-mode behaviour at the ports: the aclk domain on scan_clk, capture pulses and resets in capture
[[extra_bench]]
top = "sumbawa_dbe_test_tb"
files = ["tb/sumbawa_dbe_test_tb.sv"]
plusargs = ["+test=capture +sub_phase_ps=2500", "+test=test_resets +sub_phase_ps=9100"]

# Active threshold readback
[[extra_bench]]
top = "threshold_readback_tb"
files = ["bench/threshold_readback_tb.sv"]
inc = ["tb"]
plusargs = ["+test=updates +sub_phase_ps=3300", "+test=resets +sub_phase_ps=9100", "+test=updates +sub_phase_ps=14000", "+test=resets +sub_phase_ps=600"]

# Epochs in the read-out window
[[extra_bench]]
top = "threshold_window_tb"
files = ["bench/threshold_window_tb.sv"]
plusargs = ["+test=late_64 +sub_phase_ps=2700", "+test=late_256 +sub_phase_ps=11900", "+test=hold +sub_phase_ps=6400", "+test=samp_reset +sub_phase_ps=13300"]

# Epoch marks in the output buffers after drops and short seconds
[[extra_bench]]
top = "epoch_marks_tb"
files = ["bench/epoch_marks_tb.sv"]
inc = ["tb"]
plusargs = ["+test=drops +sub_phase_ps=3100 +seed=13", "+test=short_seconds +sub_phase_ps=9100 +seed=14"]

# Domain resets: COEF writes, re-arms, drop counts and the resampler history
[[extra_bench]]
top = "register_resets_tb"
files = ["bench/register_resets_tb.sv"]
plusargs = ["+test=coef_reset +sub_phase_ps=2300", "+test=rearm +sub_phase_ps=6100", "+test=drop_reset +sub_phase_ps=4700", "+test=drop_reset +sub_phase_ps=12900", "+test=drop_guard +sub_phase_ps=3900", "+test=drop_guard +sub_phase_ps=11300", "+test=coef_clean +sub_phase_ps=8300", "+test=history_reset +sub_phase_ps=5300"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Own checks, each made to fail by a bad netlist, chain list, delay file, setting or
# constraint. A patch of a built file applies only while the lines around it are unchanged,
# so a new layout may need the patch made again.
# Goals on the sign-off figures. Power, setup and hold are those of release 1.1, set against
# release 1.0 (run of 9ea1d78): power 140.05 mW, routed wire 1,937,828 um, setup +0.418 ns,
# hold +0.094 ns. The wire goal of release 1.1 was 1,745,000 um. Release 1.3 raises it by
# 105,000 um for the 1,024 epoch flags of the output buffers and their read multiplexers,
# which the repair of the epoch marks needs: they took the routed wire from 1,719,392 um
# (layout of the readback alone) to 1,820,860 um in the trials of runs/repairs.rst.
[[goal]]
figure = "power_mw"
max = 130.0

[[goal]]
figure = "wire_length_um"
max = 1850000

[[goal]]
figure = "setup_slack_ns"
min = 0.2

[[goal]]
figure = "hold_slack_ns"
min = 0.05

[[fault]]
name = "occ_gate_open"
build = "python3 tests/faults/netlist_fault.py gate_open $flow/6_final.v"
command = "make own-occ-sim"
says = "samp root capture pulses"
needs = ["$flow/6_final.v"]
release = true

[[fault]]
patch = "tests/faults/occ_timed_gate_stretched.patch"
command = "make own-occ-timed-slow"
says = "samp root fast pulse cut short or stretched"
needs = ["$flow/6_final.v", "$flow/6_final.odb", "$flow/6_final_slow.spef"]
release = true

[[fault]]
name = "xcheck_controller_unreset"
build = "python3 tests/faults/netlist_fault.py controller_unreset $flow/6_final.v"
command = "make own-xcheck-sim"
says = "unknown control output"
needs = ["$flow/6_final.v"]
release = true

[[fault]]
patch = "tests/faults/xcheck_rtl_unreset.patch"
command = "scripts/xcheck_sim.sh rtl"
says = "unknown control output"
release = true

[[fault]]
patch = "tests/faults/xcheck_macro_clock_unreset.patch"
command = "scripts/xcheck_sim.sh rtl"
says = "unknown macro clock"
release = true

[[fault]]
patch = "tests/faults/xcheck_register_gate_unreset.patch"
command = "scripts/xcheck_sim.sh rtl"
says = "unknown register clock"
release = true

[[fault]]
patch = "tests/faults/sram_release_removed.patch"
command = "scripts/xcheck_sim.sh rtl"
says = "which port 1 still selects"
release = true

[[fault]]
patch = "tests/faults/reset_sync_stage2_unreset.patch"
command = "scripts/reset_sync_sim.sh"
says = "assertion waited for a clock edge"
release = true

[[fault]]
patch = "tests/faults/occ_capture_early.patch"
command = "scripts/occ_sim.sh rtl 4 10"
says = "capture pulses on edges 5 and 6"
release = true

[[fault]]
patch = "tests/faults/gated_register_bit_inverted.patch"
command = "scripts/sample_config_sim.sh"
says = "first copy, active differs"
release = true

[[fault]]
name = "scan_chain_list_moved"
build = "python3 tests/faults/move_chain_flop.py $flow/reports/scan_chains.txt"
command = "make own-scan-sim"
says = "scan_sim: 6 passed, 2 failed"
needs = ["$flow/6_final.odb"]
release = true

[[fault]]
patch = "tests/faults/clock_capture_on_scan.patch"
command = "make own-clock-report"
says = "register clock pins have no clock"
needs = ["$flow/6_final.odb", "$flow/6_final_slow.spef", "$flow/6_final_fast.spef"]
release = true

[[fault]]
name = "clock_tap_delayed"
build = "openroad -no_init -no_splash -exit -threads 1 tests/faults/delay_clock_tap.tcl"
command = "make own-clock-report"
says = "FAIL slow_func_clk_sub_skew_ns"
needs = ["$flow/6_final.odb", "$flow/6_final_slow.spef", "$flow/6_final_fast.spef"]
release = true

[[fault]]
patch = "tests/faults/floorplan_pin_layer.patch"
command = "make own-floorplan"
says = "not on the south edge on met4"
needs = ["$flow/4_2_scan_stitch.odb"]
release = true

[[fault]]
name = "read_register_moved"
build = "openroad -no_init -no_splash -exit -threads 1 tests/faults/move_read_register.tcl"
command = "make own-layout-figures"
says = "read data pins with a register over"
needs = ["$flow/6_final.odb"]
release = true
