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

# Run the loss at a samp_rst_n fall at 32 clk_sub phases and three seeds, four at a time,
# since its worst case comes at a few phases and fill levels only: once with zero delay, and
# once with the read side's start held one clk_sub edge, as when a bit of the write pointer's
# synchronizer resolves late (+late_start=1). Print the range of each figure over the runs.
for late in 0 1; do
    echo "interface_figures: test lost at 32 clk_sub phases and 3 seeds, late_start=$late"
    for phase in $(seq 0 500 15500); do
        for seed in 1 2 3; do
            echo "$phase $seed"
        done
    done | xargs -P 4 -n 2 sh -c '"$0" +test=lost +late_start='$late' +sub_phase_ps=$1 +verilator+seed+$2 \
        | grep -E "PROBE (lost_at|unread_at|write_latency)" || echo "PROBE missing at phase $1 seed $2"' \
        "$work/obj_dir/probe" > "$work/lost_$late.txt"
    if grep -q "PROBE missing" "$work/lost_$late.txt" || [ "$(wc -l < "$work/lost_$late.txt")" -ne 288 ]; then
        echo "interface_figures: lost printed no figure in some runs"
        exit 1
    fi
    for figure in write_latency unread_at_samp_reset lost_at_samp_reset; do
        awk -v figure=$figure -v late=$late '$2 == figure { if (min == "" || $3 < min) min = $3; if ($4 > max) max = $4 }
            END { print "PROBE", figure, "late_start=" late, "over all runs", min, max }' "$work/lost_$late.txt"
    done
done

# Run each other test at several clk_sub phases; a run that prints no figure fails.
for test in registers pulses; do
    for phase in 0 3300 9100 14000; do
        echo "interface_figures: test $test at clk_sub phase $phase ps"
        output=$("$work/obj_dir/probe" +test=$test +sub_phase_ps=$phase)
        grep PROBE <<< "$output" || { echo "interface_figures: $test printed no figure"; exit 1; }
    done
done
