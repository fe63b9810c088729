#!/usr/bin/env python3
# ===========================================================================
# idle_power.py : idle against full-load standard-cell power
# ===========================================================================

import json
import sys

LIMIT_PCT = 15.0
GROUPS = ("clock_power_mw", "sequential_power_mw", "combinational_power_mw")


def cell_power(path):
    with open(path) as handle:
        figures = json.load(handle)["figures"]
    missing = [name for name in GROUPS if name not in figures]
    if missing:
        raise KeyError(f"{path} lacks {', '.join(missing)}")
    return sum(figures[name] for name in GROUPS)


def main(argv):
    if len(argv) != 4:
        print("usage: idle_power.py LEVEL LOAD_REPORT IDLE_REPORT")
        return 2
    level, load_report, idle_report = argv[1:]
    try:
        load = cell_power(load_report)
        idle = cell_power(idle_report)
    except (OSError, KeyError, ValueError) as error:
        print(f"IDLE FAIL {level}: {error}")
        return 1
    if load <= 0.0:
        print(f"IDLE FAIL {level}: full-load cell power is {load:.3f} mW")
        return 1

    share = 100.0 * idle / load
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"IDLE {verdict} {level}: idle {idle:.3f} mW, full load {load:.3f} mW, "
          f"{share:.1f}% (limit {LIMIT_PCT:.0f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
