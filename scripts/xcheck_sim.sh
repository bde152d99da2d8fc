#!/usr/bin/env bash
# Four-state reset check on RTL or a netlist

set -euo pipefail
cd "$(dirname "$0")/.."

# usage: scripts/xcheck_sim.sh [rtl | NETLIST.v]
source_kind="${1:-rtl}"
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
work="build/xcheck_sim"
mkdir -p "$work"

if [ "$source_kind" = "rtl" ]; then
    design=$(python3 -c "import json; print(' '.join(json.load(open('${DESIGN_JSON:-design.json}'))['files']))")
    probes=()
    delay="#0"
else
    [ -f "$source_kind" ] || { echo "xcheck_sim: netlist $source_kind not found"; exit 1; }
    design="$source_kind"

    # Give flops and latches 1 ns from clock to output. At #0 the clock tree's buffers order the
    # events, so a flop whose clock passes fewer cells than a clock gate's or a macro's changes
    # the gate enable or macro input before that edge arrives. Hold timing rules this out in
    # the chip, and sign-off checks it.
    delay="#1"
    probes=(
        "-DSAMP_ROOT=dut.\\occ_samp.u_select.u_nand_out .Y"
        "-DSUB_ROOT=dut.\\occ_sub.u_select.u_nand_out .Y"
        "-DCTRL_ROOT=dut.\\aclk_select.u_select.u_nand_out .Y"
        "-DMACRO_CLOCKS=dut.\\u_sample_path.u_coef_bank.u_bank0.u_macro .clk0, dut.\\u_sample_path.u_coef_bank.u_bank0.u_macro .clk1, dut.\\u_sample_path.u_coef_bank.u_bank1.u_macro .clk0, dut.\\u_sample_path.u_coef_bank.u_bank1.u_macro .clk1, dut.\\u_subband_path.u_histogram_usb_re.u_sram.u_macro .clk0, dut.\\u_subband_path.u_histogram_usb_re.u_sram.u_macro .clk1, dut.\\u_subband_path.u_histogram_usb_im.u_sram.u_macro .clk0, dut.\\u_subband_path.u_histogram_usb_im.u_sram.u_macro .clk1, dut.\\u_subband_path.u_histogram_lsb_re.u_sram.u_macro .clk0, dut.\\u_subband_path.u_histogram_lsb_re.u_sram.u_macro .clk1, dut.\\u_subband_path.u_histogram_lsb_im.u_sram.u_macro .clk0, dut.\\u_subband_path.u_histogram_lsb_im.u_sram.u_macro .clk1, dut.\\u_subband_path.u_buffer_usb.u_sram.u_macro .clk0, dut.\\u_subband_path.u_buffer_usb.u_sram.u_macro .clk1, dut.\\u_subband_path.u_buffer_lsb.u_sram.u_macro .clk0, dut.\\u_subband_path.u_buffer_lsb.u_sram.u_macro .clk1"
        "-DREGISTER_CLOCKS=dut.\\u_sample_path.u_sample_config.u_separator_usb.u_low_gate.u_cell .GCLK, dut.\\u_sample_path.u_sample_config.u_separator_usb.u_high_gate.u_cell .GCLK, dut.\\u_sample_path.u_sample_config.u_separator_lsb.u_low_gate.u_cell .GCLK, dut.\\u_sample_path.u_sample_config.u_separator_lsb.u_high_gate.u_cell .GCLK, dut.\\u_sample_path.u_sample_config.u_usb_phase.u_low_gate.u_cell .GCLK, dut.\\u_sample_path.u_sample_config.u_usb_phase.u_high_gate.u_cell .GCLK, dut.\\u_sample_path.u_sample_config.u_usb_rate_low.u_low_gate.u_cell .GCLK, dut.\\u_sample_path.u_sample_config.u_usb_rate_low.u_high_gate.u_cell .GCLK, dut.\\u_sample_path.u_sample_config.u_usb_rate_high.u_low_gate.u_cell .GCLK, dut.\\u_sample_path.u_sample_config.u_usb_rate_high.u_high_gate.u_cell .GCLK, dut.\\u_sample_path.u_sample_config.u_usb_rate_change.u_low_gate.u_cell .GCLK, dut.\\u_sample_path.u_sample_config.u_usb_rate_change.u_high_gate.u_cell .GCLK, dut.\\u_sample_path.u_sample_config.u_lsb_phase.u_low_gate.u_cell .GCLK, dut.\\u_sample_path.u_sample_config.u_lsb_phase.u_high_gate.u_cell .GCLK, dut.\\u_sample_path.u_sample_config.u_lsb_rate_low.u_low_gate.u_cell .GCLK, dut.\\u_sample_path.u_sample_config.u_lsb_rate_low.u_high_gate.u_cell .GCLK, dut.\\u_sample_path.u_sample_config.u_lsb_rate_high.u_low_gate.u_cell .GCLK, dut.\\u_sample_path.u_sample_config.u_lsb_rate_high.u_high_gate.u_cell .GCLK, dut.\\u_sample_path.u_sample_config.u_lsb_rate_change.u_low_gate.u_cell .GCLK, dut.\\u_sample_path.u_sample_config.u_lsb_rate_change.u_high_gate.u_cell .GCLK"
    )
fi

# Ignore assertions, because Icarus does not parse the RTL's concurrent properties.
echo "xcheck_sim: compiling $source_kind, flops and latches at $delay from clock to output"
iverilog -g2012 -gno-assertions -DFUNCTIONAL "-DUNIT_DELAY=$delay" "${probes[@]}" \
    -o "$work/xcheck.vvp" -s xcheck_tb tests/xcheck/xcheck_tb.sv models/*.v $design \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" > "$work/compile.log" 2>&1 \
    || { tail -20 "$work/compile.log"; echo "xcheck_sim: compile failed"; exit 1; }

echo "xcheck_sim: running"
vvp -n "$work/xcheck.vvp" > "$work/run.log" 2>&1 || true
grep -E "^(xcheck|ERROR)" "$work/run.log"
if grep -q "^XCHECK PASS" "$work/run.log"; then
    echo "xcheck_sim: 1 passed, 0 failed"
else
    echo "xcheck_sim: 0 passed, 1 failed"
    exit 1
fi
