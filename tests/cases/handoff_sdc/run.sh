#!/usr/bin/env bash
# Hand-off SDC check on bad inputs

set -uo pipefail
cd "$(dirname "$0")/../../.."

# usage: tests/cases/handoff_sdc/run.sh HANDOFF_SDC, the func view at the fast corner
good=$1
cases=tests/cases/handoff_sdc
work=${FLOW_OUT:-build/flow}/handoff_faults
mkdir -p "$work"
if [ ! -f "$good" ]; then
    echo "handoff_faults: $good is missing"
    exit 1
fi
failures=0

# Each edited copy must fail the check, and fail for its own reason, so that a check that
# stops on anything else does not count as catching it.
for name in port_delay source_line; do
    case $name in
        port_delay) reason='input delay -max -add_delay of in_i_re\[9\] is' ;;
        source_line) reason='lines not plain SDC' ;;
    esac
    awk -f "$cases/$name.awk" "$good" > "$work/$name.sdc"
    echo "handoff_faults: $name, against the view:"
    diff "$good" "$work/$name.sdc"
    scripts/check_handoff_sdc.py --mode func --corner fast --handoff "$work/$name.sdc" \
        --work "$work/$name" > "$work/$name.log" 2>&1
    code=$?
    cat "$work/$name.log"
    if [ "$code" -eq 0 ]; then
        echo "handoff_faults: $name passed the check, which should have failed"
        failures=$((failures + 1))
    elif ! grep -q "FAIL .*$reason" "$work/$name.log"; then
        echo "handoff_faults: $name failed the check, but not with: $reason"
        failures=$((failures + 1))
    else
        echo "handoff_faults: $name failed the check as expected"
    fi
done

echo "handoff_faults: $failures of 2 cases not caught"
[ "$failures" -eq 0 ]
