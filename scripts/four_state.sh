#!/bin/bash
# Four-state simulation of ltem after reset under Icarus Verilog
set -euo pipefail
cd "$(dirname "$0")/.."

out=${FOUR_STATE_OUT:-build/four_state}
rm -rf "$out"
mkdir -p "$out/models"

for tool in iverilog vvp python3; do
    if ! command -v "$tool" > /dev/null; then
        echo "four_state: FAIL ($tool not found)"
        exit 1
    fi
done

# Icarus Verilog 12 builds this design but its vvp loops at time zero, so 13 or later is required
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]\+\)\..*/\1/p' | head -n 1)
if [ -z "$version" ] || [ "$version" -lt 13 ]; then
    echo "four_state: FAIL (Icarus Verilog 13 or later needed, found '${version:-none}')"
    exit 1
fi

# Kit models, copied so that they can be patched
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref
cells=$kit/sky130_fd_sc_hd/verilog
for model in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
    if [ ! -f "$model" ]; then
        echo "four_state: FAIL ($model not found)"
        exit 1
    fi
done

# Icarus rejects the use of mem ahead of its declaration in the SRAM models, so the
# declaration is moved up to the port declarations. The read and write messages are turned off.
for macro in sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8; do
    model=$kit/sky130_sram_macros/verilog/$macro.v
    if [ ! -f "$model" ]; then
        echo "four_state: FAIL ($model not found)"
        exit 1
    fi
    awk '
        /^reg \[DATA_WIDTH-1:0\] +mem / { next }
        { print }
        /^  output \[DATA_WIDTH-1:0\] dout1;/ { print "  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];" }
    ' "$model" | sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' > "$out/models/$macro.v"
    if [ "$(grep -c 'reg \[DATA_WIDTH-1:0\] mem \[0:RAM_DEPTH-1\];' "$out/models/$macro.v")" != 1 ]; then
        echo "four_state: FAIL (memory declaration not moved in $macro)"
        exit 1
    fi
done

# Build
mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -o "$out/ltem_four_state.vvp" -s ltem_four_state_tb \
        tests/four_state/ltem_four_state_tb.sv "${sources[@]}" \
        -l "$cells/primitives.v" -l "$cells/sky130_fd_sc_hd.v" \
        -l "$out/models/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
        -l "$out/models/sky130_sram_2kbyte_1rw1r_32x512_8.v" > "$out/compile.log" 2>&1; then
    grep -v "sorry: constant selects" "$out/compile.log" || true
    echo "four_state: FAIL (compile error)"
    exit 1
fi

# Run
if ! timeout 600 vvp -n "$out/ltem_four_state.vvp" > "$out/run.log" 2>&1; then
    echo "four_state: FAIL (simulation did not finish)"
    exit 1
fi
grep "^four_state: [A-Z]* " "$out/run.log" || true

# Every output port of ltem must have a result line
missing=0
ports=$(sed -n 's/^ *output \+logic \+\(\[[^]]*\] \+\)\?\([a-z_0-9]\+\).*/\2/p' rtl/ltem.sv)
if [ -z "$ports" ]; then
    echo "four_state: FAIL (no output ports found in rtl/ltem.sv)"
    exit 1
fi
for port in $ports; do
    if ! grep -q "^four_state: [A-Z]* \+$port " "$out/run.log"; then
        echo "four_state: FAIL $port (no result)"
        missing=1
    fi
done

if [ "$missing" = 0 ] && grep -q "^four_state: PASS$" "$out/run.log"; then
    echo "PASS"
    exit 0
fi
echo "FAIL"
exit 1
