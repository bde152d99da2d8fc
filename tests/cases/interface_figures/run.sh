#!/bin/bash
# Interface timing figures

# Build the probe on the RTL and print the figures that the interface specification gives
# for reset, FIFO and register timing. The figures are zero-delay simulation results; the
# specification adds one edge for each synchronizer that an asynchronous change passes.
set -euo pipefail
cd "$(dirname "$0")/../../.."
root=$PWD
work=build/interface_figures
mkdir -p "$work"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

echo "interface_figures: building the probe"
(cd "$work" && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module probe_tb \
    $(for f in $files; do echo "$root/$f"; done) "$root"/models/*.v \
    "$root/tests/cases/interface_figures/cells.v" "$root/tests/cases/interface_figures/probe_tb.sv" \
    -o probe -j 4 > build.log 2>&1) || { echo "interface_figures: build failed, see $work/build.log"; exit 1; }

# Run each test at several clk_sub phases; a run that prints no figure fails.
for test in lost registers pulses; do
    for phase in 0 3300 9100 14000; do
        echo "interface_figures: test $test at clk_sub phase $phase ps"
        output=$("$work/obj_dir/probe" +test=$test +sub_phase_ps=$phase)
        grep PROBE <<< "$output" || { echo "interface_figures: $test printed no figure"; exit 1; }
    done
done
