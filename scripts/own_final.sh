#!/usr/bin/env bash
# Own checks on the final layout

set -uo pipefail
cd "$(dirname "$0")/.."

# usage: scripts/own_final.sh [FLOW_OUT]
flow="${1:-build/flow}"
reports="$flow/reports"
summary="$reports/own_final.txt"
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

# Each check is the make target of the same name, which the faults of the sign-off
# configuration run too.
for name in occ-sim occ-timed-slow occ-timed-fast xcheck-sim scan-sim clock-report floorplan \
        layout-figures aclk-window; do
    check "${name//-/_}" make --no-print-directory "own-$name" FLOW_OUT="$flow"
done

cat "$summary"
echo "own_final: $failures failed"
[ "$failures" -eq 0 ]
