#!/usr/bin/env bash
# ===========================================================================
# merge_probe.sh : uneven MERGE cycle counts against the plan's bound
# ===========================================================================
# Runs the testbench on 160 lone MERGEs whose output moves between runs in
# streaks, with one run supplying most records, or as fill patterns, at
# read latencies from 1 to L_max, counts the tasks above the bound of
# uneven MERGE for each latency, and fails if there is one. The bench
# reports those as errors; any other error, a missing count or a crash
# fails the probe too. A second argument names an RTL file and a sed script
# that edits it, which gives the probe a bad input. PROBE_SEED draws other
# data sets (11 by default). PROBE_SELECT names a file of 'seed index'
# lines, which runs only those data sets. PROBE_LONG runs four runs of
# 6,000 records in streaks of 1 to 9 at L of 1, 2, 5, 8 and 16.
#
#   [PROBE_SEED=N | PROBE_SELECT=FILE | PROBE_LONG=1] scripts/merge_probe.sh OUT_DIR [RTL_FILE BAD_INPUT.sed]

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:?usage: merge_probe.sh OUT_DIR [RTL_FILE BAD_INPUT.sed]}
edited=${2:-}
bad_input=${3:-}
mkdir -p "$out"
out=$(cd "$out" && pwd)
cd "$root"

design=designs/analytics_engine.json
mapfile -t rtl_files < <(python3 -c "import json; print('\n'.join(json.load(open('$design'))['files']))")
mapfile -t bench_files < <(python3 -c "import json; print('\n'.join(json.load(open('$design'))['bench']['files']))")
period=$(python3 -c "import json; print(json.load(open('$design'))['clocks'][0]['period_ns'])")

files=()
for file in "${rtl_files[@]}"; do
    if [[ $file == "$edited" ]]; then
        sed -f "$bad_input" "$file" > "$out/$(basename "$file")"
        if cmp -s "$file" "$out/$(basename "$file")"; then
            echo "MERGE PROBE FAIL: $bad_input changed nothing in $file"
            exit 1
        fi
        files+=("$out/$(basename "$file")")
    else
        files+=("$root/$file")
    fi
done

select=${PROBE_SELECT:-}
if [[ -n ${PROBE_LONG:-} ]]; then
    select="the long streaks"
    python3 tests/probe/merge_probe.py "$out" --long-streaks > "$out/generate.log"
    expected=5
elif [[ -n $select ]]; then
    python3 tests/probe/merge_probe.py "$out" --select "$select" > "$out/generate.log"
    expected=$(grep -cv '^\s*\(#\|$\)' "$select")
else
    select="seed ${PROBE_SEED:-11}"
    python3 tests/probe/merge_probe.py "$out" --seed "${PROBE_SEED:-11}" > "$out/generate.log"
    expected=160
fi

verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL \
    --Mdir "$out/obj" --cc --main --exe --prefix Vbench --top-module analytics_tb \
    -o bench --x-initial unique --x-assign unique --build -j 4 \
    -I"$root/tb" -I"$root/rtl/common" -I"$root/rtl/pe" -I"$root/rtl/top" \
    "$root/tests/root_gate/icg_model.sv" "$root"/rtl/models/*.sv "${files[@]}" \
    "${bench_files[@]/#/$root/}" > "$out/build.log" 2>&1 \
    || { tail -20 "$out/build.log"; echo "MERGE PROBE FAIL: bench build"; exit 1; }

log=$out/merge_probe.log
(cd "$out" && timeout 600 obj/bench +verilator+seed+1 +test=merge_probe +period_ns="$period") > "$log" 2>&1 || true

python3 - "$log" "$expected" "$select" <<'PYTHON'
import re
import sys
from collections import defaultdict

line_form = re.compile(r"^CYCLES op=MERGE .* l=(\d+) lb=\d+ measured=(\d+) expected<=(\d+) task=(\S+)$")
bound_form = re.compile(r"^ERROR scoreboard, cycle \d+: \S+: \d+ cycles, more than the bound \d+$")
tasks = defaultdict(int)
over = defaultdict(list)
failed = False
text = open(sys.argv[1], errors="replace").read().splitlines()
for line in text:
    if line.startswith("CYCLES"):
        match = line_form.match(line)
        if not match:
            print(f"MERGE PROBE FAIL: unparsed line '{line}'")
            failed = True
            continue
        latency, measured, bound, task = match.groups()
        tasks[int(latency)] += 1
        if int(measured) > int(bound):
            over[int(latency)].append(int(measured) - int(bound))
    elif line.startswith("ERROR") and not bound_form.match(line):
        print(f"MERGE PROBE FAIL: {line}")
        failed = True
count = sum(tasks.values())
expected, select = int(sys.argv[2]), sys.argv[3]
if count != expected:
    print(f"MERGE PROBE FAIL: {count} MERGE counts of {expected} (the run ended early?)")
    failed = True
for latency in sorted(tasks):
    excess = over[latency]
    print(f"merge probe: L = {latency:2d}: {len(excess):2d} of {tasks[latency]:2d} tasks above the bound"
          + (f", by up to {max(excess)} cycles" if excess else ""))
if failed:
    sys.exit(1)
total = sum(len(excess) for excess in over.values())
if total:
    print(f"MERGE PROBE FAIL: {total} of {count} data sets ({select}) above the bound of uneven MERGE")
    sys.exit(1)
print(f"MERGE PROBE PASS: every one of the {count} data sets ({select}) within the bound")
PYTHON
