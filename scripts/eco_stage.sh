#!/bin/bash
# ECO stage

# Run the edits, then route them in a new process each time the router stops on a pin
# without access point, check the routed layout in another, and keep the routed database
# only if the router left no violation, no antenna net, every other net's wire as it was and
# no design-rule violation that the routed database did not have. A repair or a placement
# that stops, and any other failure of a step, fails the stage.
set -euo pipefail
out=$FLOW_OUT
reports=$out/reports
openroad=${OPENROAD:-openroad -no_init -no_splash -exit -threads $THREADS}
route_processes=4
input=${ECO_INPUT:-$out/6_2_detail_route}

# start from no result
rm -f "$reports/eco_result.txt" "$reports/eco_violations.txt" "$reports/eco_design_rules_after.txt" \
    "$reports/eco_drc_before.rpt" "$reports/eco_drc_moved.rpt" "$reports/eco_drc_after.rpt" \
    "$out/6_3_eco.odb" "$out/6_3_eco_routed.odb" "$out/6_3_eco_routed_slow.spef" \
    "$out/6_3_eco_routed_fast.spef"

# Find the moves of the clock tap trim on the extracted parasitics, in a session of its own,
# since it times them on placement estimates, which the repair must not see.
echo "ECO clock tap trim"
rm -f "$reports/clock_trim.txt" "$reports/clock_trim_edits.txt"
CLOCK_TRIM_RUN=1 ECO_INPUT="$input" $openroad flow/clock_trim.tcl

echo "ECO edits"
rm -f "$reports/eco_edits.txt"
status=0
$openroad flow/eco.tcl || status=$?
if [ "$status" -ne 0 ]; then
    failed=$(awk '$1 == "failed" {$1 = ""; print substr($0, 2)}' "$reports/eco_edits.txt" 2>/dev/null || true)
    result="eco failed: the edits stopped with exit code $status${failed:+ in $failed}"
    echo "$result" > "$reports/eco_result.txt"
    echo "$result" >&2
    exit "$status"
fi
edits=$(awk '$1 == "changed_cells" {print $2}' "$reports/eco_edits.txt")
if [ -z "$edits" ]; then
    echo "ECO edits wrote no count of changed cells" >&2
    exit 1
elif [ "$edits" -eq 0 ] && [ -n "${ECO_STRICT:-}" ]; then
    echo "ECO edits changed nothing" >&2
    exit 1
elif [ "$edits" -eq 0 ]; then
    cp "$input.odb" "$out/6_3_eco.odb"
    result="eco made no edits"
    echo "$result" > "$reports/eco_result.txt"
    echo "$result"
    exit 0
fi

# route, in a new process after each pin without access point
process=1
while true; do
    echo "ECO route, process $process of at most $route_processes"
    status=0
    $openroad flow/eco_route.tcl || status=$?
    if [ "$status" -ne 3 ] || [ "$process" -ge "$route_processes" ]; then
        break
    fi
    process=$((process + 1))
done

# Check the routed layout in a process of its own: antennas, design rules against the routed
# database before the ECO, and timing on parasitics extracted from it.
if [ "$status" -eq 0 ]; then
    echo "ECO check"
    ECO_ROUTE_STEP=check $openroad flow/eco_route.tcl || status=$?
    if [ "$status" -ne 0 ]; then
        echo "ECO check failed with exit code $status" >&2
        exit "$status"
    fi
fi

# keep the route only if it is clean
if [ "$status" -eq 3 ]; then
    result="eco rejected: the route stopped on a pin without access point in each of $process processes"
elif [ "$status" -ne 0 ]; then
    echo "ECO route failed with exit code $status" >&2
    exit "$status"
else
    violations=$(awk '$1 == "router_violations" {print $2}' "$reports/eco_violations.txt")
    antenna_nets=$(awk '$1 == "antenna_nets" {print $2}' "$reports/eco_violations.txt")
    rewired_nets=$(awk '$1 == "rewired_nets" {print $2}' "$reports/eco_violations.txt")
    new_drc=$(awk '$1 == "new_drc_violations" {print $2}' "$reports/eco_violations.txt")
    if [ -z "$violations" ] || [ -z "$antenna_nets" ] || [ -z "$rewired_nets" ] || [ -z "$new_drc" ]; then
        echo "ECO route wrote no violation count" >&2
        exit 1
    elif [ "$violations" -ne 0 ]; then
        result="eco rejected: $violations router violations"
    elif [ "$antenna_nets" -ne 0 ]; then
        result="eco rejected: $antenna_nets antenna nets left"
    elif [ "$rewired_nets" -ne 0 ]; then
        result="eco rejected: the route rewired $rewired_nets nets that the ECO did not change"
    elif [ "$new_drc" -ne 0 ]; then
        result="eco rejected: $new_drc design-rule violations that the routed database did not have"
    else
        count() {
            awk -v key="$1" '$1 == key {print $2}' "$reports/eco_edits.txt"
        }
        result="eco kept: $edits cells changed ($(count new_cells) new, $(count resized_cells) resized,"
        result="$result $(count removed_cells) removed; placed at most $(count max_placement_move_um) um"
        result="$result from where the repair put them), $(count rerouted_nets) nets rerouted,"
        result="$result 0 router violations, no new design-rule violation"
    fi
fi

# Fall back to the routed database from before the ECO, since shorts and opens cost more
# than the misses that the ECO repairs.
# A change that must land fails the stage instead (ECO_STRICT).
if [[ "$result" != "eco kept"* && -n "${ECO_STRICT:-}" ]]; then
    echo "$result" > "$reports/eco_result.txt"
    echo "$result" >&2
    exit 1
fi
if [[ "$result" == "eco kept"* ]]; then
    mv "$out/6_3_eco_routed.odb" "$out/6_3_eco.odb"
else
    cp "$input.odb" "$out/6_3_eco.odb"
fi
echo "$result" > "$reports/eco_result.txt"
echo "$result"
