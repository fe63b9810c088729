#!/usr/bin/env bash
# ===========================================================================
# xcheck.sh : four-state reset check of each level in Poppy
# ===========================================================================

set -uo pipefail

usage() {
    echo "usage: tools/xcheck.sh [--level analytics_pe|analytics_engine] [--swap RTL=FILE]..." >&2
    exit 2
}

levels="analytics_pe analytics_engine"
swaps=()
while [[ $# -gt 0 ]]; do
    case $1 in
        --level) [[ $# -ge 2 ]] || usage; levels=$2; shift 2 ;;
        --swap)  [[ $# -ge 2 && $2 == *=* ]] || usage; swaps+=("$2"); shift 2 ;;
        *) usage ;;
    esac
done

sim=${SIM_RUN:-poppy sim}
seed=${XCHECK_SEED:-1}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
work=build/checks/xcheck
mkdir -p "$work"

# The clock gate wrapper instantiates the kit's cell; Poppy runs the kit's
# model, whose latch is a UDP, with its timing checks off.
gate_model=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [[ ! -s $gate_model ]]; then
    echo "XCHECK FAIL: no cell model at $gate_model"
    exit 1
fi

declare -A bench=([analytics_pe]=xcheck_pe_tb [analytics_engine]=xcheck_engine_tb)

failed=0
for level in $levels; do
    top=${bench[$level]:-}
    if [[ -z $top || ! -s designs/$level.json ]]; then
        echo "XCHECK FAIL $level: no design file or bench"
        failed=1
        continue
    fi

    # ---------------------------------------------------------------------
    # File list
    # ---------------------------------------------------------------------

    list=$work/$level.f
    if ! message=$(python3 - "$level" "$levels" "${swaps[@]}" 2>&1 > "$list" <<'PYTHON'
import glob, json, os, sys
level, levels, swaps = sys.argv[1], sys.argv[2].split(), dict(item.split("=", 1) for item in sys.argv[3:])
def files_of(name):
    return json.load(open(f"designs/{name}.json"))["files"] + sorted(glob.glob("rtl/models/*.sv"))
files = files_of(level)
for original in swaps:
    if not any(original in files_of(name) for name in levels):
        sys.exit(f"{original} is a file of no level checked")
for path in [swaps.get(name, name) for name in files]:
    if not os.path.isfile(path):
        sys.exit(f"missing {path}")
    print(path)
PYTHON
    ); then
        echo "XCHECK FAIL $level: file list: $message"
        failed=1
        continue
    fi
    echo "$gate_model" >> "$list"
    echo "tests/xcheck/$top.sv" >> "$list"

    # ---------------------------------------------------------------------
    # Run
    # ---------------------------------------------------------------------

    log=$work/$level.log
    # shellcheck disable=SC2086
    $sim -f "$list" --top "$top" --seed "$seed" --threads 4 --timescale 1ns/1ps -nospecify > "$log" 2>&1
    status=$?
    result=$(grep -o "XCHECK \(PASS\|FAIL\).*" "$log" | tail -1)
    if [[ $status -eq 0 && $result == "XCHECK PASS"* ]]; then
        echo "$result"
    else
        echo "${result:-XCHECK FAIL $level: no result, exit $status, see $log}"
        failed=1
    fi
done

if [[ ${#swaps[@]} -gt 0 ]]; then
    echo "xcheck: files swapped: ${swaps[*]}"
fi
if [[ $failed -ne 0 ]]; then
    echo "xcheck: FAIL"
    exit 1
fi
echo "xcheck: PASS"
