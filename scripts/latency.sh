#!/bin/bash
# Last-tap staging read to output port latency on the workload run
#
# Usage: scripts/latency.sh [FILE...]
# A FILE replaces the rtl/ file of the same name, to try a changed module without touching rtl/.
set -euo pipefail
cd "$(dirname "$0")/.."

out=${LATENCY_OUT:-build/latency/run}
limit=23
minimum_periods=500

rm -rf "$out"
mkdir -p "$out/models"

# Kit SRAM models, quiet
sram_models=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_sram_macros/verilog
for macro in sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8; do
    sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$sram_models/$macro.v" > "$out/models/$macro.v"
done

# Stand-ins for the kit cells inside the clock wrappers
cat > "$out/models/cells.v" <<'EOF'
module sky130_fd_sc_hd__sdlclkp_4 (input CLK, input GATE, input SCE, output GCLK);
  reg enable_latched = 1'b0;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latched = GATE | SCE;
  assign GCLK = CLK & enable_latched;
endmodule

module sky130_fd_sc_hd__mux2_4 (input A0, input A1, input S, output X);
  assign X = S ? A1 : A0;
endmodule

module sky130_fd_sc_hd__or2_4 (input A, input B, output X);
  assign X = A | B;
endmodule
EOF

# Design files in design.json order, with any replacements
mapfile -t rtl_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
for replacement in "$@"; do
    found=0
    for i in "${!rtl_files[@]}"; do
        if [ "$(basename "${rtl_files[$i]}")" = "$(basename "$replacement")" ]; then
            rtl_files[$i]=$replacement
            found=1
        fi
    done
    if [ $found = 0 ]; then
        echo "LATENCY FAIL: $replacement replaces no design file"
        exit 1
    fi
done

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
    --top-module ltem_tb --Mdir "$out/obj" -o ltem_latency -j 2 -Irtl \
    "$out"/models/*.v "${rtl_files[@]}" tb/ltem_axi_memory.sv tb/ltem_tb.sv tests/latency/ltem_latency_probe.sv \
    > "$out/build.log" 2>&1 || { grep -m 10 '%Error' "$out/build.log"; echo "LATENCY FAIL: build"; exit 1; }

# The bench reads its cases relative to the repository root
status=0
"$out/obj/ltem_latency" +test=workload +period_ns=12.5 > "$out/run.log" 2>&1 || status=$?
grep '^LATENCY' "$out/run.log" || true
if [ $status != 0 ]; then
    tail -5 "$out/run.log"
    echo "LATENCY FAIL: simulation exited with status $status"
    exit 1
fi

python3 - "$out/run.log" "$limit" "$minimum_periods" <<'EOF'
import re
import sys

log, limit, minimum = sys.argv[1], int(sys.argv[2]), int(sys.argv[3])
measured = {}
cycles = {}
errors = []
for line in open(log):
    match = re.match(r"LATENCY (\w+) measured (\d+) unread (\d+) held (\d+)", line)
    if match:
        measured[match[1]] = int(match[2])
        if int(match[3]):
            errors.append(f"{match[1]}: {match[3]} periods gave an output before their newest sample was read")
    match = re.match(r"LATENCY (\w+) cycles (-?\d+) periods (\d+)", line)
    if match:
        cycles.setdefault(match[1], []).append(int(match[2]))

for leg in ("uplink", "downlink"):
    if measured.get(leg, 0) < minimum:
        errors.append(f"{leg}: {measured.get(leg, 0)} periods measured, at least {minimum} needed")
    elif len(cycles[leg]) != 1:
        errors.append(f"{leg}: latency differs between periods ({sorted(cycles[leg])} cycles)")
    elif cycles[leg][0] > limit:
        errors.append(f"{leg}: {cycles[leg][0]} cycles, over the limit of {limit}")
if not errors and cycles["uplink"] != cycles["downlink"]:
    errors.append(f"uplink {cycles['uplink'][0]} and downlink {cycles['downlink'][0]} cycles differ")

for error in errors:
    print("LATENCY FAIL:", error)
if errors:
    sys.exit(1)
print(f"LATENCY PASS: {cycles['uplink'][0]} cycles on both legs, limit {limit}")
EOF
