#!/usr/bin/env python3
# ===========================================================================
# report_excerpt.py : short excerpt of a sign-off run's report.json
# ===========================================================================
"""Writes each check's status line, its notes and the items that did not
pass, then the verdict, from a sign-off run's report.json, under a first
line that says which run it is.

    python3 scripts/report_excerpt.py REPORT_JSON "first line" > signoff/reports/NAME.txt

A report without checks or a verdict stops it.
"""
import json
import sys

# A reason that names a path above the project's folder is not copied
OUTSIDE = "(its reason names a folder outside the repository, and is left out)"

STATUS = {"pass": "PASS", "fail": "FAIL", "n/a": "N/A", "open": "OPEN", "error": "ERROR"}


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    with open(sys.argv[1]) as handle:
        report = json.load(handle)
    checks = report.get("checks")
    if not checks or "verdict" not in report:
        sys.exit(f"REPORT EXCERPT FAIL: {sys.argv[1]} has no checks or no verdict")
    print(sys.argv[2])
    print()
    for name, check in checks.items():
        status = STATUS.get(check["status"], check["status"].upper())
        items = check.get("items", [])
        passed = sum(1 for item in items if item["status"] == "pass")
        if items:
            print(f"{status:<5} {name:<12} {passed} of {len(items)} items passed")
        else:
            notes = [OUTSIDE if "../" in note else note for note in check.get("notes", [])]
            print(f"{status:<5} {name:<12} {'; '.join(notes) or 'no items'}")
            continue
        for item in items:
            if item["status"] != "pass":
                print(f"        {item['status']} {item['name']}: {item.get('text', '')}")
        for note in check.get("notes", []):
            print(f"        note: {note}")
    figures = report.get("figures", {})
    keys = ["setup_slack_ns", "hold_slack_ns", "clock_power_mw", "cell_area_um2", "die_area_um2",
            "power_mw", "ir_drop_pct", "clock_slew_ps", "clock_latency_ns", "router_violations"]
    shown = [f"{key}={figures[key]:.6g}" for key in keys if isinstance(figures.get(key), (int, float))]
    print(f"figures: {' '.join(shown)}")
    print(f"verdict: {report['verdict']} {report.get('name', '')}" + (" (release run)" if report.get("release") else ""))


if __name__ == "__main__":
    main()
