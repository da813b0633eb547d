#!/bin/bash
# Clock controller simulation: shift and capture phases with a trigger at random phase, on the gate-level netlist
#
# Usage: scripts/trigger_sim.sh [NETLIST [DATABASE]]
# DATABASE, by default the netlist's own .odb, gives the delays of the second run.
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/flow/results/6_final.v}
database=${2:-${netlist%.v}.odb}
out=${TRIGGER_OUT:-build/netsim/trigger}
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd
triggers=200

fail() {
    echo "TRIGGER FAIL: $*"
    exit 1
}

for tool in iverilog vvp yosys python3 openroad; do
    command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$netlist" "$database" "$cells/verilog/primitives.v" "$cells/verilog/sky130_fd_sc_hd.v" \
    "${FLOW_HOME:-/opt/orfs/flow}/platforms/sky130hd/setRC.tcl"; do
    [ -f "$file" ] || fail "$file not found"
done

rm -rf "$out"
mkdir -p "$out"

# Simulation log check: the bench's verdict, and no delay file error
check_log() {
    local log=$1
    grep '^TRIGGER' "$log" | sed "s/^/$2: /"
    if grep -q '^SDF ERROR' "$log"; then
        grep -m 5 '^SDF ERROR' "$log"
        fail "$2: delay file not applied"
    fi
    grep -q '^TRIGGER PASS' "$log" || fail "$2: see $log"
}

# Whole netlist, zero delay, with cell models from Liberty as in the shift simulation
TMPDIR=/tmp yosys -q -l "$out/yosys.log" \
    -p "read_liberty -ignore_miss_func -ignore_miss_dir $cells/lib/sky130_fd_sc_hd__tt_025C_1v80.lib; opt_clean -purge; write_verilog -noattr $out/liberty_cells.v" \
    > /dev/null || fail "cell models"
python3 tests/netlist/netlist.py copy "$netlist" "$out/netlist.v" > "$out/netlist.log" 2>&1 \
    || { tail -3 "$out/netlist.log"; fail "netlist copy"; }
iverilog -g2012 -o "$out/zero_delay.vvp" -s ltem_trigger_tb \
    "$out/liberty_cells.v" tests/netlist/ltem_netsim_cells.v "$out/netlist.v" \
    tests/netlist/ltem_pulse_monitor.v tests/netlist/ltem_trigger_tb.v \
    > "$out/zero_delay_compile.log" 2>&1 || { head -20 "$out/zero_delay_compile.log"; fail "compile"; }
status=0
vvp -n "$out/zero_delay.vvp" +triggers=$triggers > "$out/zero_delay.log" 2>&1 || status=$?
[ $status = 0 ] || fail "zero delay: simulator exited with status $status"
check_log "$out/zero_delay.log" "zero delay"

# Fan-in cones of the two controller outputs, with the kit's timing models and SDF from the database at the
# slow and fast corners. A runt from a select that changes inside a clock phase shows only with real delays.
python3 tests/netlist/netlist.py copy "$netlist" "$out/controllers.v" \
    u_occ_dsp.u_clock_or.u_or,u_occ_mem.u_clock_or.u_or > "$out/controllers.log" 2>&1 \
    || { tail -3 "$out/controllers.log"; fail "controller cones"; }
iverilog -g2012 -gspecify -ginterconnect -Tmax -o "$out/sdf.vvp" -s ltem_trigger_tb \
    "$cells/verilog/primitives.v" "$cells/verilog/sky130_fd_sc_hd.v" "$out/controllers.v" \
    tests/netlist/ltem_pulse_monitor.v tests/netlist/ltem_trigger_tb.v \
    > "$out/sdf_compile.log" 2>&1 || { grep -v warning "$out/sdf_compile.log" | head -20; fail "compile with delays"; }

for corner in ss_100C_1v60 ff_n40C_1v95; do
    NETSIM_DB=$database NETSIM_LIBERTY=$cells/lib/sky130_fd_sc_hd__$corner.lib NETSIM_SDF=$out/ltem_$corner.sdf \
        FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} \
        openroad -exit -no_init -no_splash -threads 2 tests/netlist/ltem_netsim_sdf.tcl \
        > "$out/sdf_$corner.log" 2>&1 || { tail -5 "$out/sdf_$corner.log"; fail "SDF at $corner"; }
    python3 tests/netlist/netlist.py sdf "$out/ltem_$corner.sdf" "$out/controllers.v" "$out/controllers_$corner.sdf" \
        >> "$out/controllers.log" 2>&1 || { tail -3 "$out/controllers.log"; fail "SDF of the cones at $corner"; }
    status=0
    vvp -n "$out/sdf.vvp" +triggers=$triggers +sdf="$out/controllers_$corner.sdf" > "$out/$corner.log" 2>&1 \
        || status=$?
    [ $status = 0 ] || fail "$corner: simulator exited with status $status"
    check_log "$out/$corner.log" "$corner"
done

echo "TRIGGER PASS: $triggers triggers in each fast domain, zero delay and with delays at both corners"
