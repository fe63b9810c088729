#!/usr/bin/env python3
# ===========================================================================
# count_instances.py : placed instances of each level by origin
# ===========================================================================

import argparse
import collections
import os
import re
import sys

PARTITION = "analytics_pe"
TOP = "analytics_engine"
STAGES = ("floorplan", "pdn", "scan_swap", "global_place", "scan_stitch",
          "detail_place", "cts", "route", "eco", "final")
FLOW_CAUSES = ("limit", "setup", "hold", "tree", "scan_enable", "scan", "port", "delay")
CAUSES = ("tap", "tie", "fill") + FLOW_CAUSES
PHYSICAL = {"TAPCELL": "tap", "TIEHI": "tie", "TIELO": "tie", "FILLER": "fill", "DECAP": "decap"}
ROWS = ([("synthesized", "synthesized logic")] + [(cause, f"inserted, {cause}") for cause in FLOW_CAUSES]
        + [(kind, f"physical, {kind}") for kind in ("tap", "tie", "fill", "decap")]
        + [("macro", "macros"), ("partition", "partitions")])
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}


class Fault(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name) if "\\" in name else name


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise Fault(f"cannot read {path} ({getattr(error, 'strerror', None) or error})")


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------

def parse_components(text, where):
    text = re.sub(r"^\s*#.*$", "", text, flags=re.M)
    if text.strip() and not text.rstrip().endswith(";"):
        raise Fault(f"{where}: last component has no ';'")
    components = []
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Fault(f"{where}: unparsed component: {' '.join(words)[:80]}")
        placed = any(word in ("PLACED", "FIXED", "COVER") for word in words[3:])
        components.append((unescape(words[1]), words[2], placed))
    return components


def def_components(path, extra):
    section = re.search(r"^COMPONENTS (\d+) ;$(.*?)^END COMPONENTS$", read_text(path), re.M | re.S)
    if not section:
        raise Fault(f"{path}: no COMPONENTS section")
    components = parse_components(section.group(2), path)
    if len(components) != int(section.group(1)):
        raise Fault(f"{path}: {len(components)} components read, {section.group(1)} declared")
    return components + (parse_components(read_text(extra), extra) if extra else [])


def netlist_instances(path):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", read_text(path), flags=re.S)
    modules = re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S)
    if len(modules) != 1:
        raise Fault(f"{path}: {len(modules)} modules, one flat module expected")
    names = set()
    for statement in modules[0].split(";")[1:]:
        words = statement.split()
        if not words or words[0] in DECLARATIONS:
            continue
        found = re.match(r"\s*[A-Za-z_][\w$]*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if not found:
            raise Fault(f"{path}: unparsed statement: {' '.join(words)[:80]}")
        names.add(unescape(found.group(1)))
    return names


def block_masters(build):
    tech_dir = os.path.join(build, "tech")
    setup = read_text(os.path.join(tech_dir, "tech.tcl"))
    paths = [path.replace("$tech_dir", tech_dir)
             for path in re.findall(r"^set memory_lef\(\S+\) (\S+)$", setup, re.M)]
    if not paths:
        raise Fault(f"{tech_dir}/tech.tcl lists no memory LEF")
    masters = set()
    for path in paths + [os.path.join(build, PARTITION, "abstract", f"{PARTITION}.lef")]:
        for name, body in re.findall(r"^MACRO (\S+)$(.*?)^END \1$", read_text(path), re.M | re.S):
            if re.search(r"^\s*CLASS BLOCK\b", body, re.M):
                masters.add(name)
    return masters


# Every removal must name an instance that synthesis or an earlier stage
# made, so a lost line of a cells file shows.
def flow_history(build, design, stage, netlist, faults):
    alive, removed, changes = {}, set(), {}
    for step in STAGES[:STAGES.index(stage) + 1]:
        path = os.path.join(build, design, "cells", f"{step}.txt")
        lines = read_text(path).splitlines()
        if not lines or lines[0].split() != ["#", "cells", design, step]:
            raise Fault(f"{path}: first line is not '# cells {design} {step}'")
        inserted = changes[(step, "inserted")] = collections.Counter()
        dropped = changes[(step, "removed")] = collections.Counter()
        for number, line in enumerate(lines[1:], 2):
            words = line.split()
            if not words:
                continue
            if len(words) != 3 or words[0] not in CAUSES + ("removed",):
                raise Fault(f"{path}:{number}: unparsed line: {line[:80]}")
            name = unescape(words[1])
            if words[0] != "removed":
                alive[name] = (words[0], step)
                inserted[words[0]] += 1
            elif name in alive:
                dropped[alive.pop(name)[0]] += 1
            elif name in netlist and name not in removed:
                removed.add(name)
                dropped["synthesis"] += 1
            else:
                faults.append(f"{design}: {step} removes {name}, which no earlier step made")
    return alive, removed, changes


# ---------------------------------------------------------------------------
# Classification
# ---------------------------------------------------------------------------

def count_level(build, design, stage, extra, blocks, faults):
    components = def_components(os.path.join(build, design, f"{stage}.def"), extra)
    netlist = netlist_instances(os.path.join(build, design, "synth", "netlist.v"))
    alive, removed, changes = flow_history(build, design, stage, netlist, faults)

    counts = collections.Counter()
    for name, master, placed in components:
        kind = next((kind for prefix, kind in PHYSICAL.items() if master.startswith(prefix)), None)
        if not placed:
            counts["unplaced"] += 1
        elif master in blocks:
            counts["partition" if master == PARTITION else "macro"] += 1
        elif kind:
            counts[kind] += 1
        elif name in alive and alive[name][0] in FLOW_CAUSES:
            counts[alive[name][0]] += 1
        elif name in netlist and name not in removed:
            counts["synthesized"] += 1
        else:
            faults.append(f"{design}: no origin for {name} ({master})")

    # Every instance still on record must stand in the DEF
    present = {name for name, _, _ in components}
    if len(present) < len(components):
        faults.append(f"{design}: {len(components) - len(present)} component names repeat")
    faults += [f"{design}: {name}, inserted at {step} as {cause}, is not in the DEF"
               for name, (cause, step) in alive.items() if name not in present]
    faults += [f"{design}: synthesized {name} is neither in the DEF nor removed"
               for name in sorted(netlist - present - removed)]
    counts["placed"] = sum(counts[key] for key, _ in ROWS)
    return counts, changes


def print_level(design, stage, counts, changes):
    print(f"\n{design} ({stage}.def)")
    for key, label in ROWS + [("placed", "placed total")]:
        if key != "partition" or design == TOP:
            print(f"  {label:<26}{counts[key]:>9,}")
    print(f"  {'placed total without fill':<26}{counts['placed'] - counts['fill']:>9,}")
    if counts["unplaced"]:
        print(f"  {'not placed, not counted':<26}{counts['unplaced']:>9,}")

    columns = [cause for cause in ("synthesis",) + CAUSES if any(row[cause] for row in changes.values())]
    print(f"\n  {'stage':<14}{'change':<10}" + "".join(f"{column:>13}" for column in columns))
    for (step, change), row in changes.items():
        if row:
            print(f"  {step:<14}{change:<10}" + "".join(f"{row[column]:>13,}" for column in columns))


def main():
    parser = argparse.ArgumentParser(description="placed instances of each level by origin")
    parser.add_argument("--build", default="build")
    parser.add_argument("--stage", default="final", choices=STAGES)
    parser.add_argument("--extra-def-components", action="append", default=[], metavar="LEVEL=FILE",
                        help="component lines added to the DEF of LEVEL")
    args = parser.parse_args()
    extras = dict(item.split("=", 1) for item in args.extra_def_components if "=" in item)
    if len(extras) != len(args.extra_def_components) or not set(extras) <= {PARTITION, TOP}:
        parser.error(f"--extra-def-components takes {PARTITION} or {TOP}=FILE, once each")

    faults, totals = [], {}
    try:
        blocks = block_masters(args.build)
        for design in (PARTITION, TOP):
            extra = extras.get(design)
            totals[design], changes = count_level(args.build, design, args.stage, extra, blocks, faults)
            print_level(design, args.stage, totals[design], changes)
    except Fault as error:
        print(f"COUNT FAIL: {error}")
        return 1

    # The engine holds the top's own cells and each partition's cells
    top, partition = totals[TOP], totals[PARTITION]
    copies = top["partition"]
    placed = top["placed"] - copies + copies * partition["placed"]
    unfilled = placed - top["fill"] - copies * partition["fill"]
    macros = top["macro"] + copies * partition["macro"]
    if not copies:
        faults.append(f"{TOP}: no {PARTITION} placed")

    print()
    for fault in faults[:20]:
        print(f"  {fault}")
    if len(faults) > 20:
        print(f"  and {len(faults) - 20} more")

    verdict = "FAIL" if faults else "PASS"
    print(f"COUNT {verdict} engine: {top['placed'] - copies:,} top + {copies} x {partition['placed']:,} partition"
          f" = {placed:,} placed instances, {unfilled:,} without fill, {macros} macros"
          + (f", {len(faults)} fault{'s' * (len(faults) > 1)}" if faults else ""))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
