#!/usr/bin/env bash
# ===========================================================================
# check_gating.sh : gated-flop share of netlists and DEFs
# ===========================================================================

set -uo pipefail

if [[ $# -eq 0 ]]; then
    echo "usage: scripts/check_gating.sh LEVEL=FILE..." >&2
    exit 2
fi

work=build/checks/gating
mkdir -p "$work"

failed=0
for pair in "$@"; do
    level=${pair%%=*}
    input=${pair#*=}
    log=$work/$level.$(basename "$input").log
    CHECK_DESIGN=$level CHECK_INPUT=$input openroad -exit -no_init scripts/check_gating.tcl > "$log" 2>&1
    status=$?
    result=$(grep "^GATING " "$log" | tail -1)
    echo "${result:-GATING FAIL $level ($input): no result, exit $status, see $log}"
    if [[ $status -ne 0 || $result != "GATING PASS"* ]]; then
        failed=1
    fi
done
exit $failed
