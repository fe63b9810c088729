#!/usr/bin/env python3
# ===========================================================================
# merge_probe.py : uneven MERGE data sets for the read-order probe
# ===========================================================================

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "tests" / "cases"))

import generate as g  # noqa: E402

LATENCIES = (1, 2, 5, 10, 20, 35, 47, 80)


def keyed_task(c, label, keysets):
    runs = [(c.put_records([g.rec(k, 7 * k + 1) for k in keys]) if keys else c.alloc(64), len(keys))
            for keys in keysets]
    return c.task(label, g.MERGE, runs)


# Output order by run: streaks of one length, one run supplying most of
# the output, and streaks of random lengths
def output_runs(rng, kind):
    runs = [[], [], [], []]
    key = 0
    if kind == "streak":
        length = rng.randrange(2, 24)
        for _ in range(rng.randrange(8, 30)):
            run = rng.randrange(4)
            for _ in range(length):
                runs[run].append(key)
                key += 1
    elif kind == "skew":
        share = rng.choice([0.5, 0.6, 0.8, 0.9])
        for _ in range(rng.randrange(60, 300)):
            run = 0 if rng.random() < share else rng.randrange(1, 4)
            runs[run].append(key)
            key += 1
    else:
        for _ in range(rng.randrange(60, 300)):
            run = rng.randrange(4)
            for _ in range(rng.randrange(1, 10)):
                runs[run].append(key)
                key += 1
    return [keys[:120] for keys in runs]


def main():
    parser = argparse.ArgumentParser(description="Writes the MERGE read-order probe as a case.")
    parser.add_argument("out", type=Path, help="folder that gets tests/cases/merge_probe.case")
    parser.add_argument("--seed", type=int, default=11)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    c = g.Case("merge_probe", arguments.seed, 8000000, checks_cycles=True)
    index = 0
    for latency in LATENCIES:
        for kind in ("streak", "skew", "mix", "fill"):
            for _ in range(5):
                c.memcfg(latency, rng.choice([1, 10, 30]))
                if kind == "fill":
                    counts = [rng.randrange(0, 90) for _ in range(4)]
                    counts[rng.randrange(4)] += 1
                    task = c.task(f"probe{index}_{kind}_l{latency}", g.MERGE,
                                  g.fill_runs(c, counts, 0x7000 + index))
                else:
                    task = keyed_task(c, f"probe{index}_{kind}_l{latency}", output_runs(rng, kind))
                c.run_alone(task)
                index += 1

    cases = arguments.out / "tests" / "cases"
    cases.mkdir(parents=True, exist_ok=True)
    g.OUT_DIR = str(cases)
    path, count = c.write()
    print(f"{path}: {index} MERGE tasks, {count} lines")


if __name__ == "__main__":
    main()
