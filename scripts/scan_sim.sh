#!/usr/bin/env bash
# Scan chain flush on the stitched netlist

set -euo pipefail
cd "$(dirname "$0")/.."

# usage: scripts/scan_sim.sh [DATABASE.odb | NETLIST.v] [CHAIN_LIST]
design="${1:-build/flow/4_2_scan_stitch.odb}"
chain_list="${2:-build/flow/reports/scan_chains.txt}"
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
work="build/scan_sim"
mkdir -p "$work"

fail() {
    echo "scan_sim: $1"
    echo "scan_sim: 0 passed, 8 failed"
    exit 1
}

[ -f "$design" ] || fail "$design not found"
[ -f "$chain_list" ] || fail "chain list $chain_list not found"

# write the netlist from the database
case "$design" in
    *.odb)
        netlist="$work/netlist.v"
        rm -f "$netlist"
        echo "scan_sim: writing the netlist of $design"
        cat > "$work/write_netlist.tcl" <<'EOF'
read_db $::env(SCAN_DATABASE)

# Drop taps, fillers and decaps, which have no signal pins and only slow the simulation.
set dropped 0
foreach inst [[ord::get_db_block] getInsts] {
    set signal 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            set signal 1
        }
    }
    if {!$signal} {
        odb::dbInst_destroy $inst
        incr dropped
    }
}
puts "Dropped $dropped cells without signal pins"
write_verilog $::env(SCAN_NETLIST)
EOF
        SCAN_DATABASE="$design" SCAN_NETLIST="$netlist" \
            openroad -no_init -no_splash -exit -threads 1 "$work/write_netlist.tcl" \
            > "$work/write_netlist.log" 2>&1 || { tail -5 "$work/write_netlist.log"; fail "write_verilog failed"; }
        [ -s "$netlist" ] || fail "no netlist written"
        ;;
    *.v)
        netlist="$design"
        ;;
    *)
        fail "$design is neither a database (.odb) nor a netlist (.v)"
        ;;
esac

# read the chain lengths and check them against their element lines
lengths=$(python3 - "$chain_list" <<'EOF'
import re
import sys

chains = {}
current = None
for line in open(sys.argv[1]):
    header = re.match(r"chain (\d+): (\d+) flops, (\d+) lockup latches", line)
    if header:
        current = int(header.group(1))
        chains[current] = [int(header.group(2)), int(header.group(3)), 0, 0]
    elif current is not None and re.match(r"\s+lockup ", line):
        chains[current][3] += 1
    elif current is not None and re.match(r"\s+\d+ ", line):
        chains[current][2] += 1
if sorted(chains) != list(range(8)):
    sys.exit(f"chains {sorted(chains)} listed, expected 0 to 7")
for chain, (flops, lockups, flop_lines, lockup_lines) in sorted(chains.items()):
    if flops != flop_lines or lockups != lockup_lines:
        sys.exit(f"chain {chain}: header gives {flops} flops and {lockups} lockup latches, "
                 f"the list names {flop_lines} and {lockup_lines}")
print(" ".join(f"{chains[chain][0]}:{chains[chain][1]}" for chain in range(8)))
EOF
) || fail "chain list $chain_list unreadable"

# Count the netlist's scan flops and lockup latches, because a flop left off every list
# would never be flushed. Spare flops (spare_*) wait on no chain, with their inputs tied.
listed_flops=0
listed_lockups=0
plusargs=()
chain=0
for entry in $lengths; do
    listed_flops=$((listed_flops + ${entry%%:*}))
    listed_lockups=$((listed_lockups + ${entry##*:}))
    plusargs+=("+length$chain=${entry%%:*}")
    echo "scan_sim: chain $chain has ${entry%%:*} flops and ${entry##*:} lockup latches"
    chain=$((chain + 1))
done
netlist_flops=$(grep '^ *sky130_fd_sc_hd__sdf' "$netlist" | grep -vc '^ *sky130_fd_sc_hd__sdf[a-z0-9_]* *\\\?spare_' || true)
netlist_lockups=$(grep -c '^ *sky130_fd_sc_hd__dlxtn' "$netlist" || true)
echo "scan_sim: netlist has $netlist_flops scan flops and $netlist_lockups lockup latches"
[ "$netlist_flops" -eq "$listed_flops" ] \
    || fail "the chains list $listed_flops flops, the netlist has $netlist_flops"
[ "$netlist_lockups" -eq "$listed_lockups" ] \
    || fail "the chains list $listed_lockups lockup latches, the netlist has $netlist_lockups"

# Give flops and latches 1 ns from clock to output. With #0 Icarus passes a bit through
# two flops at once where the second one's clock comes through buffers.
echo "scan_sim: compiling $netlist"
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -DNO_HELD_ROW_CHECK -o "$work/scan.vvp" -s scan_tb \
    tests/scan/scan_tb.sv models/*.v "$netlist" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
    > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; fail "compile failed"; }

# shift and check
echo "scan_sim: shifting"
vvp -n "$work/scan.vvp" "${plusargs[@]}" 2>&1 | tee "$work/run.log" | grep --line-buffered "^scan:" || true
passed=$(grep -c "^scan: chain [0-9]* length [0-9]* PASS" "$work/run.log" || true)
grep -q "^SCAN PASS" "$work/run.log" || [ "$passed" -lt 8 ] || passed=0
failed=$((8 - passed))
echo "scan_sim: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
