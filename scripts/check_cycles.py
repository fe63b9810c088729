#!/usr/bin/env python3
# ===========================================================================
# check_cycles.py : per-task cycle counts against the reference model
# ===========================================================================

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Pipeline latencies of the specification (plan, Section 5.1), which the
# memory release must leave unchanged
SPECIFIED = {"C_CNT": 23, "C_AGG": 25, "C_MRG": 75, "C_EMPTY": 10}
OPERATIONS = ("COUNT", "SUM", "MAX", "MERGE")

LINE = re.compile(r"^CYCLES op=(\w+) .*measured=(\d+) expected(=|<=)(\S+) task=(\S+)$")
STEP = re.compile(r"^CYCLES step (\S+) -> (\S+) measured=(\d+) expected=(\d+)$")


def fail(message):
    print(f"CYCLES FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Checks the bench's per-task cycle counts.")
    parser.add_argument("logs", type=Path, help="folder of the bench's run logs")
    parser.add_argument("--model", type=Path, default=ROOT / "model" / "latency.py")
    parser.add_argument("--cases", type=Path, default=ROOT / "tests" / "cases")
    arguments = parser.parse_args()

    # Latencies of the model and of every case file
    if not arguments.model.exists():
        fail(f"missing {arguments.model}")
    model = {}
    for name in SPECIFIED:
        found = re.search(rf"^{name} = (\d+)$", arguments.model.read_text(), re.M)
        if not found:
            fail(f"{arguments.model.name} gives no {name}")
        model[name] = int(found.group(1))
    if model != SPECIFIED:
        fail(f"model latencies {model} differ from the specification's {SPECIFIED}")
    expected_line = "latency " + " ".join(str(SPECIFIED[name]) for name in SPECIFIED)
    cases = sorted(arguments.cases.glob("*.case"))
    if not cases:
        fail(f"no cases in {arguments.cases}")
    for case in cases:
        lines = [line for line in case.read_text().splitlines() if line.startswith("latency ")]
        if not lines or any(not line.startswith(expected_line + " ") and line != expected_line
                            for line in lines):
            fail(f"{case.name} runs with '{lines[0] if lines else 'no latency line'}'")

    # Every task's count from the bench's logs
    logs = sorted(arguments.logs.glob("run.test=*.log"))
    if not logs:
        fail(f"no run logs in {arguments.logs}")
    exact = {operation: 0 for operation in OPERATIONS}
    bounded = 0
    unjudged = 0
    steps = 0
    for log in logs:
        for line in log.read_text(errors="replace").splitlines():
            if not line.startswith("CYCLES"):
                continue
            step = STEP.match(line)
            if step:
                first, second, measured, expected = step.groups()
                if measured != expected:
                    fail(f"{second} grew by {measured} cycles over {first}, the model gives {expected}")
                steps += 1
                continue
            match = LINE.match(line)
            if not match:
                fail(f"{log.name}: unparsed line '{line}'")
            operation, measured, relation, expected, task = match.groups()
            measured = int(measured)
            if expected == "none":
                unjudged += 1
                continue
            if not expected.isdigit():
                fail(f"{log.name}: unparsed count '{expected}' of {task}")
            if relation == "=":
                if measured != int(expected):
                    fail(f"{task} ({operation}) took {measured} cycles, the model gives {expected}")
                if operation not in exact:
                    fail(f"{log.name}: unknown operation {operation}")
                exact[operation] += 1
            else:
                if measured > int(expected):
                    fail(f"{task} ({operation}) took {measured} cycles, above the model's bound of {expected}")
                bounded += 1
    missing = [operation for operation, count in exact.items() if count == 0]
    if missing:
        fail(f"no task of {', '.join(missing)} was counted exactly")

    counts = ", ".join(f"{operation} {count}" for operation, count in exact.items())
    latencies = ", ".join(f"{name} {value}" for name, value in SPECIFIED.items())
    print(f"CYCLES PASS: {sum(exact.values())} isolated tasks exact ({counts}), {bounded} uneven MERGE "
          f"tasks within their bound, {steps} steps between tasks exact, {unjudged} overlapped tasks "
          f"not judged; model latencies "
          f"{latencies} as specified, in {len(cases)} cases and {len(logs)} logs")


if __name__ == "__main__":
    main()
