#!/usr/bin/env bash
# ===========================================================================
# check_stall_lines.sh : lines held at a write stall, on an RTL copy
# ===========================================================================
#   scripts/check_stall_lines.sh OUT_DIR [BAD_INPUT.sed]

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:?usage: check_stall_lines.sh OUT_DIR [BAD_INPUT.sed]}
out_name=$out
bad_input=${2:-}
bad_name=$bad_input
if [[ -n $bad_input ]]; then
    bad_input=$(cd "$(dirname "$bad_input")" && pwd)/$(basename "$bad_input")
fi
mkdir -p "$out"
out=$(cd "$out" && pwd)
cd "$root"

design=designs/analytics_engine.json
mapfile -t rtl_files < <(python3 -c "import json; print('\n'.join(json.load(open('$design'))['files']))")
mapfile -t bench_files < <(python3 -c "import json; print('\n'.join(json.load(open('$design'))['bench']['files']))")
period=$(python3 -c "import json; print(json.load(open('$design'))['clocks'][0]['period_ns'])")

# RTL copy, with the bad input applied to every file
changed=0
files=()
for file in "${rtl_files[@]}"; do
    mkdir -p "$out/$(dirname "$file")"
    cp "$file" "$out/$file"
    if [[ -n $bad_input ]]; then
        sed -i -f "$bad_input" "$out/$file"
        if ! cmp -s "$file" "$out/$file"; then
            echo "stall lines: $bad_name changes $file"
            changed=$((changed + 1))
        fi
    fi
    files+=("$out/$file")
done
if [[ -n $bad_input && $changed -eq 0 ]]; then
    echo "STALL LINES FAIL: $bad_name changed nothing"
    exit 1
fi

# bench build
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL \
    --Mdir "$out/obj" --cc --main --exe --prefix Vbench --top-module analytics_tb \
    -o bench --x-initial unique --x-assign unique --build -j 4 \
    -I"$root/tb" -I"$out/rtl/common" -I"$out/rtl/pe" -I"$out/rtl/top" \
    "$root/tests/root_gate/icg_model.sv" "$root"/rtl/models/*.sv "${files[@]}" \
    "${bench_files[@]/#/$root/}" > "$out/build.log" 2>&1 \
    || { tail -20 "$out/build.log"; echo "STALL LINES FAIL: bench build"; exit 1; }

# reorder run, from all ones as in the sign-off's mutant runs
log="$out/reorder.log"
log_name="$out_name/reorder.log"
status=0
timeout 300 "$out/obj/bench" +verilator+seed+1 +verilator+rand+reset+1 +test=reorder \
    +period_ns="$period" > "$log" 2>&1 || status=$?

stalls=$(grep -c "lines back to back from cycle" "$log" || true)
grep -h "held [0-9]* lines at the top" "$log" | head -5 || true
if [[ $status -ne 0 ]]; then
    echo "STALL LINES FAIL: the reorder run did not finish (exit $status, see $log_name)"
    exit 1
fi
if [[ $stalls -eq 0 ]]; then
    echo "STALL LINES FAIL: no stall was measured (see $log_name)"
    exit 1
fi
lines=$(sed -n 's/^u_pe[0-3] wrote \([0-9]*\) lines back to back.*/\1/p' "$log" | sort -n | uniq -c \
        | awk '{printf "%s%d at %d", sep, $1, $2; sep=", "}')
echo "stall lines: $stalls stalls measured, lines back to back: $lines"
if ! grep -qx "BENCH PASS" "$log" || grep -q "BENCH FAIL" "$log"; then
    echo "STALL LINES FAIL: the reorder run failed (see $log_name)"
    exit 1
fi
echo "STALL LINES PASS: every stall held at least the 4 lines of the write buffer"
