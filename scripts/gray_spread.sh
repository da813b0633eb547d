#!/bin/bash
# Arrival spread of the Gray pointer bits at their first synchronizer stage, functional mode, slow and fast corners
#
# Usage: scripts/gray_spread.sh [DB [SPEF]]
# Without arguments it reads the routed database and the flow's SPEF. A database given without a SPEF is timed
# with placement estimates.
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# = 0 ]; then
    db=build/flow/results/6_final.odb
    spef=build/flow/results/6_final.spef
else
    db=$1
    spef=${2:-}
fi
out=${GRAY_SPREAD_OUT:-build/gray_spread}

for file in "$db" $spef; do
    if [ ! -f "$file" ]; then
        echo "GRAY SPREAD FAIL: $file not found"
        exit 1
    fi
done
rm -rf "$out"
mkdir -p "$out"

# Both corners at once on one thread each
run_session() {
    MODE=func CORNER=$1 DB=$db SPEF=$spef RESULTS=$out/$1.tsv \
        openroad -exit -no_init -no_splash -threads 1 scripts/gray_spread.tcl > "$out/$1.log" 2>&1 \
        || touch "$out/$1.failed"
}
run_session slow &
run_session fast &
wait

python3 - "$out" <<'EOF' | tee "$out/report.txt"
import csv
import os
import re
import sys

out = sys.argv[1]
limit = 4.0

# Buses the RTL implies: every ltem_sync in a staging module whose input is a *_gray pointer, once per instance
# of that module in ltem, each as wide as its WIDTH parameter
top = open("rtl/ltem.sv").read()
expected = {}
for module in ("ltem_write_stage", "ltem_read_stage"):
    text = open(f"rtl/{module}.sv").read()
    parameters = {name: int(value) for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text)}
    instances = re.findall(rf"^\s*{module}\s+(?:#\(.*?\)\s*)?(u_\w+)\s*\(", top, re.M | re.S)
    for width, sync, body in re.findall(r"ltem_sync\s*#\(\s*\.WIDTH\((\w+)\)\s*\)\s*(u_\w+)\s*\((.*?)\);", text, re.S):
        if re.search(r"\.d\(\s*\w+_gray\s*\)", body):
            for instance in instances:
                expected[f"{instance}.{sync}"] = parameters[width] if width in parameters else int(width)
expected_bits = sum(expected.values())
print(f"The RTL implies {len(expected)} Gray pointer buses with {expected_bits} bits in all: "
      + ", ".join(f"{bus} ({width})" for bus, width in sorted(expected.items())))

errors = []
if not expected:
    errors.append("no Gray pointer synchronizer found in the RTL")
rows = []
for corner in ("slow", "fast"):
    session = f"{out}/{corner}"
    if os.path.exists(session + ".failed") or not os.path.exists(session + ".tsv"):
        last = open(session + ".log").read().strip().splitlines()[-1:] if os.path.exists(session + ".log") else []
        errors.append(f"{corner}: session failed ({' '.join(last)})")
        continue
    buses = {}
    for row in csv.DictReader(open(session + ".tsv"), delimiter="\t"):
        buses.setdefault(row["bus"], []).append(row)
    if set(buses) != set(expected):
        errors.append(f"{corner}: {len(buses)} buses found ({', '.join(sorted(set(buses) ^ set(expected)))} "
                      f"differ from the RTL), {len(expected)} expected")
    for bus, bits in sorted(buses.items()):
        indices = sorted(int(bit["bit"]) for bit in bits)
        if bus in expected and indices != list(range(expected[bus])):
            errors.append(f"{corner}: {bus} has bits {indices}, {expected[bus]} expected")
        arrivals = [float(bit["arrival"]) for bit in bits]
        spread = max(arrivals) - min(arrivals)
        rows.append({
            "corner": corner,
            "bus": bus,
            "crossing": f"{bits[0]['launch']}>{bits[0]['capture']}",
            "bits": str(len(bits)),
            "earliest": f"{min(arrivals):.3f}",
            "latest": f"{max(arrivals):.3f}",
            "path": f"{max(float(bit['path']) for bit in bits):.3f}",
            "spread": f"{spread:.3f}",
            "result": "PASS" if spread <= limit else "FAIL",
        })

columns = [("corner", 7), ("bus", 33), ("crossing", 17), ("bits", 5), ("earliest", 9), ("latest", 8), ("path", 7),
           ("spread", 7), ("result", 0)]
print()
print("Arrival in ns at the first stage's D pin from the launching clock's rising edge at its source pin, late")
print("derate: earliest and latest over the bus's bits, the longest path from the launching register's clock pin")
print(f"and the spread between the bits, against the limit of {limit} ns.")
print("".join(f"{name:<{width}}" if width else name for name, width in columns))
for row in rows:
    print("".join(f"{row[name]:<{width}}" if width else row[name] for name, width in columns))
print()
for error in errors:
    print(f"error: {error}")
misses = [row for row in rows if row["result"] != "PASS"]
if misses or errors:
    print(f"GRAY SPREAD FAIL: {len(misses)} of {len(rows)} buses over {limit} ns, {len(errors)} errors")
    sys.exit(1)
print(f"GRAY SPREAD PASS: {len(expected)} buses of {expected_bits} bits at both corners within {limit} ns")
EOF
