#!/usr/bin/env bash
# Reset synchronizer unit test

set -euo pipefail
cd "$(dirname "$0")/.."

# usage: scripts/reset_sync_sim.sh [RTL_FILE]
source_file="${1:-rtl/reset_synchronizer.sv}"
work="build/reset_sync_sim"
mkdir -p "$work"

echo "reset_sync_sim: compiling $source_file"
iverilog -g2012 -o "$work/reset_sync.vvp" -s reset_sync_tb tests/reset_sync/reset_sync_tb.sv \
    "$source_file" > "$work/compile.log" 2>&1 || { cat "$work/compile.log"; echo "reset_sync_sim: compile failed"; exit 1; }

echo "reset_sync_sim: running"
vvp -n "$work/reset_sync.vvp" > "$work/run.log" 2>&1 || true
grep "^reset_sync\|^RESET_SYNC" "$work/run.log"
if grep -q "^RESET_SYNC PASS" "$work/run.log"; then
    echo "reset_sync_sim: 1 passed, 0 failed"
else
    echo "reset_sync_sim: 0 passed, 1 failed"
    exit 1
fi
