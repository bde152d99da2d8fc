#!/usr/bin/env bash
# Spare listing on bad inputs

set -uo pipefail
cd "$(dirname "$0")/../../.."

# usage: tests/cases/spares/run.sh DATABASE, a database that holds the spare cells
good=$1
work=${FLOW_OUT:-build/flow}/spares_faults
mkdir -p "$work"
if [ ! -f "$good" ]; then
    echo "spares_faults: $good is missing"
    exit 1
fi
failures=0

# list one database and compare the exit code and, for a failure, the reason
check() {
    local name=$1 expect=$2 reason=$3 database=$4
    echo "spares_faults: listing $name"
    SPARES_DB=$database openroad -no_init -exit -threads 4 scripts/list_spares.tcl \
        > "$work/$name.log" 2>&1
    local code=$?
    grep '^list_spares:' "$work/$name.log"
    if [ "$expect" = pass ] && [ "$code" -ne 0 ]; then
        echo "spares_faults: $name failed the listing, which should have passed"
        failures=$((failures + 1))
    elif [ "$expect" = fail ] && [ "$code" -eq 0 ]; then
        echo "spares_faults: $name passed the listing, which should have failed"
        failures=$((failures + 1))
    elif ! grep -q "$reason" "$work/$name.log"; then
        echo "spares_faults: $name did not report: $reason"
        failures=$((failures + 1))
    else
        echo "spares_faults: $name gave $expect as expected"
    fi
}

# make the edited copies
echo "spares_faults: making the cases from $good"
GOOD_DB=$good CASES_DIR=$work openroad -no_init -exit -threads 4 \
    tests/cases/spares/make_cases.tcl > "$work/make_cases.log" 2>&1
if [ $? -ne 0 ]; then
    cat "$work/make_cases.log"
    echo "spares_faults: could not make the cases"
    exit 1
fi
grep '^make_cases:' "$work/make_cases.log"
head -c 100000 "$good" > "$work/truncated.odb"

check good pass 'list_spares: PASS' "$good"
check used pass ' used .*Y=spare_case_out' "$work/used.odb"
check open_input fail 'FAIL .* has inputs on no net' "$work/open_input.odb"
check no_dont_touch fail 'FAIL .* is not dont_touch' "$work/no_dont_touch.odb"
check no_tie fail 'FAIL tie net .* is not driven' "$work/no_tie.odb"
check truncated fail 'FAIL cannot read' "$work/truncated.odb"

echo "spares_faults: $failures of 6 cases wrong"
[ "$failures" -eq 0 ]
