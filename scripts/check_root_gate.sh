#!/usr/bin/env bash
# ===========================================================================
# check_root_gate.sh : the engine's ports with its root clock gate and without
# ===========================================================================
# Builds the bench twice, once on the RTL as it stands and once with the
# root clock gate's enable tied high, runs every test of the bench's list
# on both with the same seed, and compares every output port at every clk
# edge. A difference means that the gate stopped an edge that some unit
# needed. The gated build's log counts the edges that the gate stopped.
# A sed script as the second argument edits the top's RTL of the gated
# build only, which gives the check a bad input.
#
#   scripts/check_root_gate.sh OUT_DIR [BAD_INPUT.sed]

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:?usage: check_root_gate.sh OUT_DIR [BAD_INPUT.sed]}
bad_input=${2:-}
if [[ -n $bad_input ]]; then
    bad_input=$(cd "$(dirname "$bad_input")" && pwd)/$(basename "$bad_input")
fi
mkdir -p "$out"
out=$(cd "$out" && pwd)
cd "$root"

design=designs/analytics_engine.json
top_rtl=rtl/top/analytics_engine.sv
gate_line='    .enable      (core_active_q | head_valid | ~core_rst_n),'

mapfile -t rtl_files < <(python3 -c "import json,sys; print('\n'.join(json.load(open('$design'))['files']))")
mapfile -t bench_files < <(python3 -c "import json,sys; print('\n'.join(json.load(open('$design'))['bench']['files']))")
mapfile -t plusargs < <(python3 -c "import json,sys; print('\n'.join(json.load(open('$design'))['bench']['plusargs']))")
period=$(python3 -c "import json; print(json.load(open('$design'))['clocks'][0]['period_ns'])")

if ! grep -qxF "$gate_line" "$top_rtl"; then
    echo "ROOT GATE FAIL: the root gate's enable line is not in $top_rtl"
    exit 1
fi

# the two tops: as written (gated, with the bad input if given) and with the enable high
mkdir -p "$out/gated" "$out/free"
cp "$top_rtl" "$out/gated/analytics_engine.sv"
if [[ -n $bad_input ]]; then
    sed -i -f "$bad_input" "$out/gated/analytics_engine.sv"
    if cmp -s "$top_rtl" "$out/gated/analytics_engine.sv"; then
        echo "ROOT GATE FAIL: $bad_input changed nothing"
        exit 1
    fi
fi
sed -e "s/^    .enable      (core_active_q | head_valid | ~core_rst_n),\$/    .enable      (1'b1),/" \
    "$top_rtl" > "$out/free/analytics_engine.sv"

build() {
    local variant=$1
    local files=()
    for file in "${rtl_files[@]}"; do
        if [[ $file == "$top_rtl" ]]; then
            files+=("$out/$variant/analytics_engine.sv")
        else
            files+=("$root/$file")
        fi
    done
    verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL \
        --Mdir "$out/$variant/obj" --cc --main --exe --prefix Vbench --top-module analytics_tb \
        -o bench --x-initial unique --x-assign unique --build -j 4 \
        -I"$root/tb" -I"$root/rtl/common" -I"$root/rtl/pe" -I"$root/rtl/top" \
        "$root/tests/root_gate/icg_model.sv" "$root"/rtl/models/*.sv "${files[@]}" \
        "$root/tests/root_gate/port_trace.sv" "${bench_files[@]/#/$root/}" \
        > "$out/$variant/build.log" 2>&1 \
        || { tail -20 "$out/$variant/build.log"; echo "ROOT GATE FAIL: $variant build"; exit 1; }
}

build gated &
gated_build=$!
build free &
free_build=$!
wait $gated_build
wait $free_build

failed=0
runs=0
for args in "${plusargs[@]}"; do
    name=$(echo "$args" | tr -c 'A-Za-z0-9=_\n' '_' | sed 's/^_*//')
    read -r -a words <<< "$args"
    for variant in gated free; do
        log="$out/$variant/$name.log"
        if ! timeout 300 "$out/$variant/obj/bench" +verilator+seed+1 "${words[@]}" \
                +period_ns="$period" +trace="$out/$variant/$name.trace" > "$log" 2>&1; then
            echo "ROOT GATE FAIL: $args on the $variant build did not finish (see $log)"
            failed=1
        fi
        if [[ ! -s "$out/$variant/$name.trace" ]]; then
            echo "ROOT GATE FAIL: $args on the $variant build wrote no trace"
            failed=1
        fi
    done
    runs=$((runs + 1))
    if ! cmp -s "$out/gated/$name.trace" "$out/free/$name.trace"; then
        first=$(cmp "$out/gated/$name.trace" "$out/free/$name.trace" 2>&1 | head -1 || true)
        echo "ROOT GATE FAIL: $args: ports differ ($first)"
        failed=1
    else
        edges=$(wc -l < "$out/gated/$name.trace")
        stopped=$(sed -n 's/^ROOT GATE EDGES \([0-9]*\) of [0-9]* stopped$/\1/p' "$out/gated/$name.log")
        if [[ -z $stopped ]]; then
            echo "ROOT GATE FAIL: $args: no count of stopped edges in the gated build's log"
            failed=1
        fi
        echo "root gate: $args: $edges clk edges alike, ${stopped:-no count of} edges stopped by the gate"
    fi
    if ! grep -qx "BENCH PASS" "$out/gated/$name.log" || grep -q "BENCH FAIL" "$out/gated/$name.log"; then
        echo "ROOT GATE FAIL: $args: the gated build's bench did not pass"
        failed=1
    fi
done

if [[ $failed -ne 0 || $runs -eq 0 ]]; then
    echo "ROOT GATE FAIL: the gate changed what the ports show"
    exit 1
fi
echo "ROOT GATE PASS: $runs tests, every output alike at every clk edge"
