#!/usr/bin/env python3
# ===========================================================================
# check_vt.py : SLVT share of the standard cells
# ===========================================================================

import argparse
import collections
import glob
import json
import re
import sys

# The specification's limit, at each level
SLVT_LIMIT = 0.28

CELL_NAME = re.compile(r"_ASAP7_75t_(R|L|SL)$")

# Physical-only cells, which carry no logic and no threshold choice
PHYSICAL = {
    "tap":   re.compile(r"^TAPCELL"),
    "fill":  re.compile(r"^FILLER"),
    "decap": re.compile(r"^DECAP"),
}

VERILOG_WORDS = {
    "input", "output", "inout", "wire", "reg", "logic", "tri", "supply0",
    "supply1", "assign", "parameter", "localparam", "defparam", "specify",
    "genvar", "integer", "initial", "always",
}


def macro_names():
    names = set()
    for path in glob.glob("designs/*.json"):
        with open(path) as handle:
            names.update(json.load(handle).get("macros") or [])
    if not names:
        sys.exit("check_vt: no macros listed in designs/*.json")
    return names


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------

def def_masters(path):
    counts = collections.Counter()
    declared = None
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                declared = int(words[1])
                inside = True
            elif inside and words[0] == "END":
                break
            elif inside and words[0] == "-":
                counts[words[2]] += 1
    if declared is None:
        raise ValueError("no COMPONENTS section")
    if sum(counts.values()) != declared:
        raise ValueError(f"{sum(counts.values())} components read, {declared} declared")
    return counts


def verilog_masters(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    modules = {}
    for match in re.finditer(r"\bmodule\s+([^\s(#;]+)[^;]*;(.*?)\bendmodule\b", text, flags=re.S):
        name, body = match.group(1), match.group(2)
        counts = collections.Counter()
        for statement in body.split(";"):
            words = statement.split()
            if not words or words[0] in VERILOG_WORDS:
                continue
            found = re.match(r"\s*([A-Za-z_][\w$]*)\s*(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(",
                             statement, flags=re.S)
            if not found:
                raise ValueError(f"unread statement in module {name}: {' '.join(words)[:80]}")
            counts[found.group(1)] += 1
        modules[name] = counts
    if not modules:
        raise ValueError("no module")

    # Cells of the top module, through any hierarchy of modules in the file
    used = {master for counts in modules.values() for master in counts}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise ValueError(f"top module is not unique: {tops}")

    def flatten(name, depth=0):
        if depth > 64:
            raise ValueError(f"hierarchy of {name} too deep")
        total = collections.Counter()
        for master, count in modules[name].items():
            if master in modules:
                for leaf, leaf_count in flatten(master, depth + 1).items():
                    total[leaf] += leaf_count * count
            else:
                total[master] += count
        return total

    return flatten(tops[0])


# ---------------------------------------------------------------------------
# Share
# ---------------------------------------------------------------------------

def check(path, macros):
    try:
        masters = def_masters(path) if path.endswith(".def") else verilog_masters(path)
    except (OSError, ValueError) as error:
        print(f"VT FAIL {path}: cannot read: {error}")
        return False

    vt = collections.Counter()
    excluded = collections.Counter()
    unknown = collections.Counter()
    for master, count in masters.items():
        kind = next((name for name, pattern in PHYSICAL.items() if pattern.match(master)), None)
        if kind:
            excluded[kind] += count
        elif master in macros:
            excluded["macro"] += count
        elif CELL_NAME.search(master):
            vt[CELL_NAME.search(master).group(1)] += count
        else:
            unknown[master] += count

    if unknown:
        names = ", ".join(sorted(unknown)[:5])
        print(f"VT FAIL {path}: {sum(unknown.values())} instances of unknown masters ({names})")
        return False
    cells = sum(vt.values())
    if cells == 0:
        print(f"VT FAIL {path}: no standard cells")
        return False

    share = vt["SL"] / cells
    verdict = "PASS" if share <= SLVT_LIMIT else "FAIL"
    left_out = ", ".join(f"{excluded[kind]} {kind}" for kind in ("macro", "tap", "fill", "decap"))
    print(f"VT {verdict} {path}: SLVT {vt['SL']} of {cells} cells = {100 * share:.1f}% "
          f"(limit {100 * SLVT_LIMIT:.0f}%; LVT {vt['L']}, RVT {vt['R']}; left out {left_out})")
    return verdict == "PASS"


def main():
    parser = argparse.ArgumentParser(description="SLVT share of a netlist or DEF")
    parser.add_argument("files", nargs="+", help="Verilog netlist (.v) or DEF (.def)")
    args = parser.parse_args()

    macros = macro_names()
    results = [check(path, macros) for path in args.files]
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
