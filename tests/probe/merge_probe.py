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


def add_tasks(c, seed, chosen=None):
    rng = random.Random(seed)
    index = 0
    for latency in LATENCIES:
        for kind in ("streak", "skew", "mix", "fill"):
            for _ in range(5):
                response = rng.choice([1, 10, 30])
                label = f"probe{index}_{kind}_l{latency}" if chosen is None else f"s{seed}_probe{index}_{kind}_l{latency}"
                keep = chosen is None or index in chosen
                if keep:
                    c.memcfg(latency, response)
                if kind == "fill":
                    counts = [rng.randrange(0, 90) for _ in range(4)]
                    counts[rng.randrange(4)] += 1
                    if keep:
                        task = c.task(label, g.MERGE, g.fill_runs(c, counts, 0x7000 + index))
                else:
                    keysets = output_runs(rng, kind)
                    if keep:
                        task = keyed_task(c, label, keysets)
                if keep:
                    c.run_alone(task)
                index += 1
    return index


def main():
    parser = argparse.ArgumentParser(description="Writes the MERGE read-order probe as a case.")
    parser.add_argument("out", type=Path, help="folder that gets tests/cases/merge_probe.case")
    parser.add_argument("--seed", type=int, default=11)
    parser.add_argument("--select", type=Path,
                        help="file of 'seed index' lines: only those data sets, from their seeds")
    parser.add_argument("--long-streaks", action="store_true",
                        help="only four runs of 6,000 records in streaks of 1 to 9, at five latencies")
    arguments = parser.parse_args()

    c = g.Case("merge_probe", arguments.seed, 8000000, checks_cycles=True)
    if arguments.long_streaks:
        g.add_merge_short_streaks(c)
        index = 5
    elif arguments.select:
        chosen = {}
        for line in arguments.select.read_text().splitlines():
            fields = line.split("#")[0].split()
            if fields:
                seed, number = map(int, fields)
                chosen.setdefault(seed, set()).add(number)
        index = 0
        for seed in sorted(chosen):
            add_tasks(c, seed, chosen[seed])
            index += len(chosen[seed])
    else:
        index = add_tasks(c, arguments.seed)

    cases = arguments.out / "tests" / "cases"
    cases.mkdir(parents=True, exist_ok=True)
    g.OUT_DIR = str(cases)
    path, count = c.write()
    print(f"{path}: {index} MERGE tasks, {count} lines")


if __name__ == "__main__":
    main()
