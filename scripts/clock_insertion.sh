#!/bin/bash
# Clock insertion and skew of every tree in every mode at the slow and fast corners
#
# Usage: scripts/clock_insertion.sh [DB [SPEF]]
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
out=${CLOCK_INSERTION_OUT:-build/clock_insertion}

for file in "$db" $spef; do
    if [ ! -f "$file" ]; then
        echo "CLOCK INSERTION FAIL: $file not found"
        exit 1
    fi
done
rm -rf "$out"
mkdir -p "$out"

# One openroad session per mode and corner, two at a time on one thread each
run_session() {
    MODE=$1 CORNER=$2 DB=$db SPEF=$spef RESULTS=$out/$1_$2.tsv \
        openroad -exit -no_init -no_splash -threads 1 scripts/clock_insertion.tcl > "$out/$1_$2.log" 2>&1 \
        || touch "$out/$1_$2.failed"
}
for mode in func shift capture; do
    run_session $mode slow &
    run_session $mode fast &
    wait
done

python3 - "$out" "$db" "$spef" <<'EOF'
import csv
import os
import sys

out, db, spef = sys.argv[1:4]
skew_limit = 0.6

# Each tree keeps its cap in every mode, whichever clock drives it. The controllers' own flops run on the pin
# clock and take the cap of their domain.
caps = {"dsp_clk": 3.2, "u_occ_dsp": 3.2, "mem_clk": 3.2, "u_occ_mem": 3.2, "ahb_clk": 4.0, "all": None}
# Clocks that reach each tree, by mode. In capture the controllers' test gates are shut, so test_clk reaches only
# the hclk tree.
expected = {
    "func": {("clk_dsp", "dsp_clk"), ("clk_dsp", "u_occ_dsp"), ("clk_mem", "mem_clk"), ("clk_mem", "u_occ_mem"),
             ("hclk", "ahb_clk")},
    "shift": {("test_clk", "dsp_clk"), ("test_clk", "mem_clk"), ("test_clk", "ahb_clk"), ("test_clk", "all"),
              ("clk_dsp", "u_occ_dsp"), ("clk_mem", "u_occ_mem")},
    "capture": {("clk_dsp", "dsp_clk"), ("clk_dsp", "u_occ_dsp"), ("clk_mem", "mem_clk"), ("clk_mem", "u_occ_mem"),
                ("test_clk", "ahb_clk")},
}
tree_order = ["dsp_clk", "mem_clk", "ahb_clk", "all", "u_occ_dsp", "u_occ_mem"]

errors = []
rows = []
for mode in ("func", "shift", "capture"):
    for corner in ("slow", "fast"):
        session = f"{out}/{mode}_{corner}"
        if os.path.exists(session + ".failed") or not os.path.exists(session + ".tsv"):
            last = open(session + ".log").read().strip().splitlines()[-1:] if os.path.exists(session + ".log") else []
            errors.append(f"{mode} {corner}: session failed ({' '.join(last)})")
            continue
        found = set()
        for row in csv.DictReader(open(session + ".tsv"), delimiter="\t"):
            if row["clock"] == "none":
                errors.append(f"{mode} {corner}: no rising clock at {row['latest_pin']}")
                continue
            key = (row["clock"], row["tree"])
            found.add(key)
            if key not in expected[mode]:
                errors.append(f"{mode} {corner}: {row['clock']} reaches the {row['tree']} tree, which it should not")
            cap = caps.get(row["tree"])
            latest = float(row["latest"])
            skew = float(row["skew"])
            misses = []
            if cap is not None and latest > cap:
                misses.append("insertion")
            if skew > skew_limit:
                misses.append("skew")
            row["cap"] = "-" if cap is None else f"{cap:.1f}"
            row["result"] = "FAIL " + ",".join(misses) if misses else "PASS"
            row["source"] = row["clock"]
            rows.append(row)
        for clock, tree in sorted(expected[mode] - found):
            errors.append(f"{mode} {corner}: {clock} reaches no sink of the {tree} tree")

rows.sort(key=lambda row: (["func", "shift", "capture"].index(row["mode"]), row["corner"] != "slow",
                           tree_order.index(row["tree"]) if row["tree"] in tree_order else 99))
columns = [("mode", 8), ("corner", 7), ("clock", 9), ("tree", 10), ("source", 9), ("sinks", 6), ("earliest", 9),
           ("latest", 8), ("skew", 7), ("cap", 5), ("result", 0)]
lines = ["".join(f"{name:<{width}}" if width else name for name, width in columns)]
for row in rows:
    lines.append("".join(f"{row[name]:<{width}}" if width else row[name] for name, width in columns))

misses = [row for row in rows if row["result"] != "PASS"]
verdict = "CLOCK INSERTION PASS" if not misses and not errors else \
    f"CLOCK INSERTION FAIL: {len(misses)} of {len(rows)} rows miss, {len(errors)} errors"
report = [
    f"Clock insertion and skew of ltem, {os.path.basename(db)}, "
    + (f"parasitics from {os.path.basename(spef)}" if spef else "parasitics estimated from placement"),
    "",
    "Times in ns from the rising edge at the clock's source pin to the rising edge at register and SRAM clock pins.",
    "Latest is the late arrival with the late derate (1.05), earliest the early arrival with the early derate (0.95).",
    "Skew is the larger spread of the late or the early arrivals across the group, so it excludes the derate",
    "between the two sides. Insertion (latest) is held to the cap of the tree in every mode: 3.2 ns for dsp_clk",
    "and mem_clk, 4.0 ns for ahb_clk, whether the functional clock or test_clk drives it. u_occ_dsp and u_occ_mem",
    "are the controllers' own flops on the pin clock. Row 'all' is test_clk across the three trees in shift.",
    "Skew limit 0.6 ns in every group. SRAM clock pins are loaded from typical-only views, so figures that",
    "involve them are estimates.",
    "",
    *lines,
    "",
    *[f"error: {error}" for error in errors],
    verdict,
]
open(f"{out}/report.txt", "w").write("\n".join(report) + "\n")
print("\n".join(report))
sys.exit(1 if misses or errors else 0)
EOF
