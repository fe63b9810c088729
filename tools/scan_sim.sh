#!/usr/bin/env bash
# ===========================================================================
# scan_sim.sh : scan shift bench of a netlist in Poppy
# ===========================================================================

set -uo pipefail

if [[ $# -ne 3 ]]; then
    echo "usage: tools/scan_sim.sh FILES.f TOP LOG" >&2
    exit 2
fi

sim=${SIM_RUN:-poppy sim}

# shellcheck disable=SC2086
$sim -f "$1" --top "$2" --seed 1 --threads 4 --timescale 1ns/1ps > "$3" 2>&1
