#!/usr/bin/env bash
# Clock controller simulation on RTL or a netlist

set -euo pipefail
cd "$(dirname "$0")/.."

# usage: scripts/occ_sim.sh [rtl | NETLIST.v] [seeds] [rounds] [DELAYS.sdf]
source_kind="${1:-rtl}"
seeds="${2:-8}"
rounds="${3:-20}"
delays="${4:-}"
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
work="build/occ_sim"
[ -n "$delays" ] && work="build/occ_sim/$(basename "$delays" .sdf)"
mkdir -p "$work"

# pick the design files and the root probes
if [ "$source_kind" = "rtl" ]; then
    [ -z "$delays" ] || { echo "occ_sim: a delay file needs a netlist"; exit 1; }
    design=$(python3 -c "import json; print(' '.join(json.load(open('${DESIGN_JSON:-design.json}'))['files']))")
    probes=()
else
    [ -f "$source_kind" ] || { echo "occ_sim: netlist $source_kind not found"; exit 1; }
    design="$source_kind"
    probes=(
        "-DSAMP_ROOT=dut.\\occ_samp.u_select.u_nand_out .Y"
        "-DSUB_ROOT=dut.\\occ_sub.u_select.u_nand_out .Y"
        "-DCTRL_ROOT=dut.\\aclk_select.u_select.u_nand_out .Y"
    )
fi

# Zero delay, unless a delay file is given
timing=(-DFUNCTIONAL -DUNIT_DELAY=#0)
annotation=()
if [ -n "$delays" ]; then
    roots="${delays%.sdf}_roots.txt"
    [ -f "$delays" ] || { echo "occ_sim: delay file $delays not found"; exit 1; }
    [ -f "$roots" ] || { echo "occ_sim: root cone $roots not found"; exit 1; }

    # Annotate the cells that reach the roots and nothing else, under plain names, because
    # Icarus cannot find flat names with dots and searches the top scope for every name.
    echo "occ_sim: preparing $delays for Icarus"
    python3 scripts/occ_sdf.py "$design" "$delays" "$roots" "$work/netlist.v" "$work/delays.sdf" \
        || { echo "occ_sim: delay file not prepared"; exit 1; }
    design="$work/netlist.v"
    probes=(
        "-DSAMP_ROOT=dut.occ_samp__u_select__u_nand_out.Y"
        "-DSUB_ROOT=dut.occ_sub__u_select__u_nand_out.Y"
        "-DCTRL_ROOT=dut.aclk_select__u_select__u_nand_out.Y"
    )

    # Use the cell models with specify blocks. Root edges may trail their source by up to
    # 3 ns, over three times the slow corner's latency, and a pulse may differ from its
    # source by 0.2 ns, four times the distortion of a clean root at either corner. A fall
    # of scan_en less than 5 ns before a source edge may be taken one edge late, as the
    # interface specification allows (section Test modes).
    timing=(-gspecify -ginterconnect "-DSDF_FILE=\"$work/delays.sdf\"" -DLATENCY_MAX=3.0 -DWIDTH_TOLERANCE=0.2 -DCLOSE_NS=5.0)
    annotation=(-sdf-warn)
    echo "occ_sim: not annotated, and what stands in:"
    echo "occ_sim:   cells outside the roots' fan-in run at zero delay; no root sees them"
    echo "occ_sim:   SRAM macros have no specify block; none is in the roots' fan-in"
    echo "occ_sim:   TIMINGCHECK entries and the models' \$setuphold and \$width are ignored by Icarus;"
    echo "occ_sim:   sign-off timing checks setup and hold, the bench checks every root pulse width"
fi

# Ignore assertions, because Icarus does not parse the RTL's concurrent properties.
echo "occ_sim: compiling $source_kind"
iverilog -g2012 -gno-assertions "${timing[@]}" "${probes[@]}" \
    -o "$work/occ.vvp" -s occ_tb tests/occ/occ_tb.sv models/*.v $design \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" > "$work/compile.log" 2>&1 \
    || { tail -20 "$work/compile.log"; echo "occ_sim: compile failed"; exit 1; }

# run several seeds, each with its own clk_sub phase
passed=0
failed=0
for seed in $(seq 1 "$seeds"); do
    log="$work/seed_$seed.log"
    vvp -n "$work/occ.vvp" "${annotation[@]}" "+seed=$seed" "+rounds=$rounds" > "$log" 2>&1 || true

    # Any annotation error or warning but the ignored timing checks leaves a cell untimed.
    sdf_problems=$(grep "^SDF \(ERROR\|WARNING\)" "$log" | grep -cv "TIMINGCHECK not supported" || true)
    if [ "$sdf_problems" -gt 0 ]; then
        failed=$((failed + 1))
        echo "occ_sim: seed $seed FAILED, $sdf_problems annotation errors or warnings"
        grep "^SDF \(ERROR\|WARNING\)" "$log" | grep -v "TIMINGCHECK not supported" | head -5
    elif grep -q "^OCC PASS" "$log"; then
        passed=$((passed + 1))
        echo "occ_sim: seed $seed passed ($(grep -o '[0-9]* triggers' "$log" | tail -1))"
    else
        failed=$((failed + 1))
        echo "occ_sim: seed $seed FAILED"
        grep "FAIL" "$log" | head -5 || true
    fi
done

# widest spread of root pulses over all seeds
if [ -n "$delays" ]; then
    echo "occ_sim: $(grep -c "TIMINGCHECK not supported" "$work/seed_1.log" || true) TIMINGCHECK blocks ignored"
    python3 - "$work" "$seeds" <<'EOF'
import re
import sys

work, seeds = sys.argv[1], int(sys.argv[2])
spans = {}
pattern = r"occ: (\w+ root \w+) pulses (\d+), width ([\d.]+) to ([\d.]+) ns, latency ([\d.]+) to ([\d.]+) ns"
for seed in range(1, seeds + 1):
    for line in open(f"{work}/seed_{seed}.log"):
        found = re.match(pattern, line)
        if found:
            name = found.group(1)
            values = [int(found.group(2))] + [float(value) for value in found.group(3, 4, 5, 6)]
            old = spans.get(name, [0, values[1], values[2], values[3], values[4]])
            spans[name] = [old[0] + values[0], min(old[1], values[1]), max(old[2], values[2]),
                           min(old[3], values[3]), max(old[4], values[4])]
for name, (count, width_low, width_high, latency_low, latency_high) in spans.items():
    print(f"occ_sim: {name} pulses {count}, width {width_low:.3f} to {width_high:.3f} ns, "
          f"latency {latency_low:.3f} to {latency_high:.3f} ns")
EOF
fi

echo "occ_sim: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
