#!/usr/bin/env bash
# Sample configuration unit test

set -euo pipefail
cd "$(dirname "$0")/.."

cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
work="build/sample_config_sim"
mkdir -p "$work"

echo "sample_config_sim: compiling"
iverilog -g2012 -gno-assertions -DFUNCTIONAL -DUNIT_DELAY=#0 -o "$work/sample_config.vvp" \
    -s sample_config_tb tests/sample_config/sample_config_tb.sv rtl/test_clock_gate.sv \
    rtl/gated_register.sv rtl/sample_config.sv "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
    > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; echo "sample_config_sim: compile failed"; exit 1; }

echo "sample_config_sim: running"
vvp -n "$work/sample_config.vvp" > "$work/run.log" 2>&1 || true
grep "^sample_config\|^SAMPLE_CONFIG" "$work/run.log"
if grep -q "^SAMPLE_CONFIG PASS" "$work/run.log"; then
    echo "sample_config_sim: 1 passed, 0 failed"
else
    echo "sample_config_sim: 0 passed, 1 failed"
    exit 1
fi
