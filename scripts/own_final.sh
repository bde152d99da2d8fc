#!/usr/bin/env bash
# Own checks on the final layout

set -uo pipefail
cd "$(dirname "$0")/.."

# usage: scripts/own_final.sh [FLOW_OUT] (run from make, which exports the flow settings)
flow="${1:-build/flow}"
reports="$flow/reports"
summary="$reports/own_final.txt"
openroad_run=(openroad -no_init -no_splash -exit -threads "${THREADS:-4}")
mkdir -p "$reports"
: > "$summary"
failures=0

# run one check, keep its log and its verdict
check() {
    local name=$1
    shift
    echo "own_final: $name started at $(date +%T)"
    if "$@" > "$reports/own_$name.log" 2>&1; then
        echo "$name pass" >> "$summary"
    else
        echo "$name FAIL" >> "$summary"
        failures=$((failures + 1))
    fi
    tail -n 4 "$reports/own_$name.log"
}

check occ_sim scripts/occ_sim.sh "$flow/6_final.v" 8 20
check xcheck_sim scripts/xcheck_sim.sh "$flow/6_final.v"
check scan_sim scripts/scan_sim.sh "$flow/6_final.odb" "$reports/scan_chains.txt"
check clock_report env CLOCK_DB="$flow/6_final.odb" CLOCK_SPEF="$flow/6_final_slow.spef" \
    "${openroad_run[@]}" scripts/clock_report.tcl
check floorplan env CHECK_DB="$flow/4_2_scan_stitch.odb" "${openroad_run[@]}" scripts/check_floorplan.tcl

cat "$summary"
echo "own_final: $failures failed"
[ "$failures" -eq 0 ]
