#!/bin/bash
# Scan shift simulation through every chain of the gate-level netlist
#
# Usage: scripts/scan_shift_sim.sh [NETLIST]
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/flow/results/6_final.v}
out=${SCAN_SHIFT_OUT:-build/netsim/scan_shift}
liberty=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
balance_percent=5

fail() {
    echo "SCAN SHIFT FAIL: $*"
    exit 1
}

for tool in iverilog vvp yosys python3; do
    command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$netlist" "$liberty"; do
    [ -f "$file" ] || fail "$file not found"
done

rm -rf "$out"
mkdir -p "$out"

# Cell models from Liberty, zero delay. Registers update in the non-blocking region, so a clock tree of
# zero-delay buffers can't race the scan data. Clock gates and SRAM macros come from tests/netlist.
TMPDIR=/tmp yosys -q -l "$out/yosys.log" \
    -p "read_liberty -ignore_miss_func -ignore_miss_dir $liberty; opt_clean -purge; write_verilog -noattr $out/liberty_cells.v" \
    > /dev/null || fail "cell models from $liberty"

# Chains traced from scan_in to scan_out through the scan data pins
python3 tests/netlist/netlist.py chains "$netlist" "$out/chains.txt" "$out/chains_report.txt" \
    > "$out/trace.log" 2>&1 || { tail -3 "$out/trace.log"; fail "chain trace"; }

read -r shortest longest < <(awk 'NR == 1 { low = $1; high = $1 } { if ($1 < low) low = $1; if ($1 > high) high = $1 }
    END { print low, high }' "$out/chains.txt")
[ "$(wc -l < "$out/chains.txt")" = 8 ] || fail "expected 8 chains"
[ "$shortest" -gt 0 ] || fail "empty chain"

iverilog -g2012 -o "$out/shift.vvp" -s ltem_scan_shift_tb \
    "$out/liberty_cells.v" tests/netlist/ltem_netsim_cells.v "$netlist" tests/netlist/ltem_scan_shift_tb.v \
    > "$out/compile.log" 2>&1 || { head -20 "$out/compile.log"; fail "compile"; }

status=0
vvp -n "$out/shift.vvp" +chains="$out/chains.txt" > "$out/sim.log" 2>&1 || status=$?
grep '^SCAN' "$out/sim.log" || true

# Balance: the longest chain at most 5% longer than the shortest
balanced=1
if [ $((longest * 100)) -gt $((shortest * (100 + balance_percent))) ]; then
    balanced=0
    echo "SCAN BALANCE FAIL: chains from $shortest to $longest registers, over ${balance_percent}% apart"
else
    echo "SCAN BALANCE PASS: chains from $shortest to $longest registers, limit ${balance_percent}%"
fi

[ $status = 0 ] || fail "simulator exited with status $status"
grep -q '^SCAN SHIFT PASS' "$out/sim.log" || fail "see $out/sim.log"
[ $balanced = 1 ] || fail "chains not balanced"
